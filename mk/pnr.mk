PNR_DIR := build/vxc
PNR_NETLIST ?= $(PNR_DIR)/synth/vxc_synth.v
PNR_SDC ?= constraints/vxc_func.sdc
OPENROAD := openroad -no_init -exit

export VXC_NETLIST := $(abspath $(PNR_NETLIST))
export VXC_SDC := $(abspath $(PNR_SDC))

STAGES += floorplan place

define run_openroad
	mkdir -p $(dir $(2))
	$(3) $(OPENROAD) $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

.PHONY: floorplan place-global place ir-estimate check-floorplan

floorplan: $(PNR_DIR)/floorplan/vxc_floorplan.odb
place-global: $(PNR_DIR)/place/vxc_place_global.odb
place: $(PNR_DIR)/place/vxc_place.odb
ir-estimate: $(PNR_DIR)/ir/vxc_ir.log

TURNED_LEF := $(PNR_DIR)/macros/fakeram7_2048x39_turned.lef

# each stage follows the content of its scripts and of the stamp of the stage before it
$(PNR_DIR)/macros/inputs.sha256: FORCE
	$(call hash_stamp,$@,flow/turned_lef.py $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef,true)

$(PNR_DIR)/floorplan/inputs.sha256: $(PNR_DIR)/synth/inputs.sha256 $(PNR_DIR)/macros/inputs.sha256 FORCE
	$(call hash_stamp,$@,$(wordlist 1,2,$^) flow/setup.tcl flow/floorplan.tcl flow/bumps.py flow/pdn.tcl mk/pnr.mk,openroad -version)

$(TURNED_LEF): $(PNR_DIR)/macros/inputs.sha256
	python3 flow/turned_lef.py $(FLOW_HOME)/platforms/asap7/lef/fakeram7_2048x39.lef $@

$(PNR_DIR)/place/global.sha256: $(PNR_DIR)/floorplan/inputs.sha256 FORCE
	$(call hash_stamp,$@,$< flow/place_global.tcl $(PNR_SDC),true)

$(PNR_DIR)/place/detail.sha256: $(PNR_DIR)/place/global.sha256 FORCE
	$(call hash_stamp,$@,$< flow/place.tcl,true)

$(PNR_DIR)/ir/inputs.sha256: $(PNR_DIR)/place/detail.sha256 FORCE
	$(call hash_stamp,$@,$< flow/ir.tcl,true)

$(PNR_DIR)/floorplan/vxc_outline.odb: $(PNR_DIR)/floorplan/inputs.sha256 $(PNR_NETLIST) $(TURNED_LEF)
	$(call run_openroad,flow/floorplan.tcl,$(PNR_DIR)/floorplan/vxc_floorplan.log)

$(PNR_DIR)/floorplan/vxc_bumps.csv: $(PNR_DIR)/floorplan/vxc_outline.odb
	python3 flow/bumps.py $(PNR_DIR)/floorplan/vxc_outline.txt $@

$(PNR_DIR)/floorplan/vxc_floorplan.odb: $(PNR_DIR)/floorplan/vxc_bumps.csv
	$(call run_openroad,flow/pdn.tcl,$(PNR_DIR)/floorplan/vxc_pdn.log)

$(PNR_DIR)/place/vxc_place_global.odb: $(PNR_DIR)/place/global.sha256 $(PNR_DIR)/floorplan/vxc_floorplan.odb
	$(call run_openroad,flow/place_global.tcl,$(PNR_DIR)/place/vxc_place_global.log)

$(PNR_DIR)/place/vxc_place.odb: $(PNR_DIR)/place/detail.sha256 $(PNR_DIR)/place/vxc_place_global.odb
	$(call run_openroad,flow/place.tcl,$(PNR_DIR)/place/vxc_place.log)

$(PNR_DIR)/ir/vxc_ir.log: $(PNR_DIR)/ir/inputs.sha256 $(PNR_DIR)/place/vxc_place.odb
	$(call run_openroad,flow/ir.tcl,$@)

CHECK_ODB ?= $(PNR_DIR)/place/vxc_place_global.odb

check-floorplan: $(CHECK_ODB)
	openroad -python -exit scripts/check_floorplan.py $<

# the sign-off feed points, from the straps under the bump pads
power-sources: $(PNR_DIR)/floorplan/vxc_floorplan.odb flow/power_sources.py
	python3 flow/power_sources.py $(PNR_DIR)/floorplan/vxc_sources.csv signoff/vxc_sources.toml
