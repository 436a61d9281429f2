HASHER_RTL_DIR ?= rtl
HASHER_BUILD ?= build/hasher/unit
HASHER_TILES ?= 500
HASHER_SEED ?= 1

HASHER_SOURCES = $(HASHER_RTL_DIR)/vxc_pkg.sv \
                 $(HASHER_RTL_DIR)/vxc_sram_256x64.sv \
                 $(HASHER_RTL_DIR)/vxc_point_in.sv \
                 $(HASHER_RTL_DIR)/vxc_hasher.sv \
                 tb/models/fakeram_256x64.sv \
                 tests/unit/hasher_tb.sv

.PHONY: unit-hasher

$(HASHER_BUILD)/hasher_tb: $(HASHER_SOURCES) mk/unit_hasher.mk
	mkdir -p $(HASHER_BUILD)
	verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique \
	  --top-module hasher_tb -Mdir $(HASHER_BUILD) -o hasher_tb $(HASHER_SOURCES)

unit-hasher: $(HASHER_BUILD)/hasher_tb
	$(HASHER_BUILD)/hasher_tb +tiles=$(HASHER_TILES) +verilator+seed+$(HASHER_SEED) +verilator+rand+reset+2 \
	  | tee $(HASHER_BUILD)/hasher_tb.log
	grep -q '^UNIT PASS' $(HASHER_BUILD)/hasher_tb.log
