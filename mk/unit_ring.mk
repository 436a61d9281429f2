unit-ring:
	mkdir -p build/unit/ring
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ring_tb --Mdir build/unit/ring \
	  rtl/vxc_pkg.sv rtl/vxc_sync.sv rtl/vxc_ring_node.sv rtl/vxc_ring_cdc.sv tests/unit/ring_tb.sv -o ring_tb > build/unit/ring/build.log
	build/unit/ring/ring_tb | tee build/unit/ring/run.log
	grep -q "^UNIT PASS" build/unit/ring/run.log
	# the status holdoff after a core reset is sized for a ring_clk of up to ten clk periods
	build/unit/ring/ring_tb +ring_period_ns=8 | tee build/unit/ring/run_8ns.log
	grep -q "^UNIT PASS" build/unit/ring/run_8ns.log

.PHONY: unit-ring
