UNITS := control decoder demod demod_psbch front_end rx_fifo search

.PHONY: all $(UNITS)

all: $(UNITS)

control demod_psbch search:
	$(MAKE) -C $@ all

decoder front_end rx_fifo:
	$(MAKE) -C $@ test

demod:
	$(MAKE) -C $@ real
