# Global-route probe of the tree database (flow/probe.tcl), then setup in each mode and the
# clock report with its parasitics. The probe fails on overflow, on a clock net over the kit's
# fanout limit of 8 and on a check that cannot run; the other clock figures are read here and
# judged on the sign-off database.
PROBE_DB ?= $(FLOW_BUILD)/results/4_cts.odb
PROBE_OUT ?= $(FLOW_BUILD)/probe

.PHONY: probe
probe:
	mkdir -p $(PROBE_OUT)
	QT_QPA_PLATFORM=offscreen PROBE_DB=$(PROBE_DB) PROBE_OUT=$(PROBE_OUT) \
		openroad -gui -exit -no_init -threads $(FLOW_CORES) -log $(PROBE_OUT)/probe.log flow/probe.tcl > /dev/null
	grep -A10 "Final congestion report" $(PROBE_OUT)/probe.log | tail -9
	! grep -q "GRT-0116\|GRT-0119\|overflow on" $(PROBE_OUT)/probe.log || { echo "probe: global route overflows"; exit 1; }
	for mode in func shift; do \
		PROBE_DB=$(PROBE_DB) PROBE_SPEF=$(PROBE_OUT)/slow.spef PROBE_MODE=$$mode \
			$(OPENROAD_CHECK) -log $(PROBE_OUT)/timing_$$mode.log flow/probe_timing.tcl > /dev/null || exit 1; \
		grep "^probe" $(PROBE_OUT)/timing_$$mode.log; \
	done
	-CLOCK_DB=$(PROBE_DB) CLOCK_SPEF=$(PROBE_OUT)/slow.spef CLOCK_OUT=$(PROBE_OUT)/clock \
		$(OPENROAD_CHECK) -log $(PROBE_OUT)/clock.log scripts/clock_report.tcl > /dev/null
	grep "^clock_report: [^ut]\|^FIGURE" $(PROBE_OUT)/clock.log
	grep -q "^FIGURE clock_net_max_loads .* PASS$$" $(PROBE_OUT)/clock.log || { echo "probe: a clock net is over 8 loads, or the clock report did not run"; exit 1; }
