HERE      := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(HERE)../../..)
BUILD_DIR ?= $(ROOT)/build/unit/control
THREADS   ?= 2
PDK_ROOT  ?= /opt/pdk
CELLS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCHES   := tb_capture tb_registers tb_result_out tb_sequencer

RTL := $(addprefix $(ROOT)/rtl/, sequencer.sv sequencer_command.sv sequencer_counter.sv reg_file.sv metal_revision_bit.sv \
  axi_slave.sv result_out.sv capture.sv sync_cell.sv reset_sync.sv clock_gate.sv clock_mux.sv sram_sp_512x32.sv)

MODELS := $(SRAMS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v

.PHONY: all $(BENCHES)

all: $(BENCHES)

# the kit's SRAM models need FUNCTIONAL, and its cell models carry specify blocks that Verilator skips
$(BENCHES):
	mkdir -p $(BUILD_DIR)
	verilator --binary --timing --assert -j $(THREADS) --threads 1 -DFUNCTIONAL \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	  --top-module $@ -Mdir $(BUILD_DIR)/$@ -o $@ $(HERE)$@.sv $(RTL) $(MODELS) \
	  > $(BUILD_DIR)/$@.build.log 2>&1 || (tail -40 $(BUILD_DIR)/$@.build.log; exit 1)
	$(BUILD_DIR)/$@/$@ > $(BUILD_DIR)/$@.log 2>&1 || true
	grep -E '^(PASS|FAIL)|%Error' $(BUILD_DIR)/$@.log || true
	grep -q '^PASS $@' $(BUILD_DIR)/$@.log
