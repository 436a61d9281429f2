ROUTE_INPUT ?= $(LEVEL_DIR)/cts/vxc_repair.odb
ROUTE_DIR := $(LEVEL_DIR)/route
ECO_DIR := $(LEVEL_DIR)/eco
FINAL_DIR := $(LEVEL_DIR)/final
VIEWS_DIR := $(LEVEL_DIR)/views
# each script pins its own thread count
ROUTE_OPENROAD := openroad -no_init -exit
PYTHON_EXE ?= python3

STAGES += route eco final gds views

.PHONY: route eco final gds views signoff

route: $(ROUTE_DIR)/vxc_route.odb
eco: $(ECO_DIR)/vxc_eco.odb
final: $(FINAL_DIR)/vxc_final.odb
gds: $(FINAL_DIR)/vxc_final.gds
views: $(VIEWS_DIR)/vxc_ss.lib $(VIEWS_DIR)/vxc_ff.lib $(VIEWS_DIR)/vxc.v

# each stage follows the content of its scripts and of the stamp of the stage before it
$(ROUTE_DIR)/route.sha256: $(LEVEL_DIR)/cts/repair.sha256 FORCE
	$(call hash_stamp,$@,$< flow/route.tcl,true)

$(ECO_DIR)/eco.sha256: $(ROUTE_DIR)/route.sha256 FORCE
	$(call hash_stamp,$@,$< flow/eco.tcl,true)

$(FINAL_DIR)/final.sha256: $(ECO_DIR)/eco.sha256 FORCE
	$(call hash_stamp,$@,$< flow/final.tcl,true)

$(FINAL_DIR)/gds.sha256: $(FINAL_DIR)/final.sha256 FORCE
	$(call hash_stamp,$@,$< flow/gds.py,true)

$(VIEWS_DIR)/views.sha256: $(FINAL_DIR)/final.sha256 FORCE
	$(call hash_stamp,$@,$< flow/views.tcl,true)

$(ROUTE_DIR)/vxc_groute.odb: $(ROUTE_DIR)/route.sha256 $(ROUTE_INPUT)
	mkdir -p $(ROUTE_DIR)
	ROUTE_STEP=global ROUTE_INPUT=$(abspath $(ROUTE_INPUT)) $(ROUTE_OPENROAD) flow/route.tcl > $(ROUTE_DIR)/vxc_groute.log 2>&1 || \
	  { tail -20 $(ROUTE_DIR)/vxc_groute.log; exit 1; }

# Detailed routing of this block takes about 25 GB, so the two levels of make signoff route one at a time:
# side by side, the first routing of vxc_tall was stopped by the kernel for lack of memory.
ROUTE_LOCK := flock build/route.lock

$(ROUTE_DIR)/vxc_route.odb: $(ROUTE_DIR)/vxc_groute.odb
	ROUTE_STEP=detail $(ROUTE_LOCK) $(ROUTE_OPENROAD) flow/route.tcl > $(ROUTE_DIR)/vxc_route.log 2>&1 || \
	  { tail -20 $(ROUTE_DIR)/vxc_route.log; exit 1; }

# the last slew, capacitance and hold misses, repaired on the routed database: shift-mode hold first, then
# the functional mode, whose session routes the layout again
$(ECO_DIR)/vxc_eco.odb: $(ECO_DIR)/eco.sha256 $(ROUTE_DIR)/vxc_route.odb
	mkdir -p $(ECO_DIR)
	ECO_MODE=shift $(ROUTE_LOCK) $(ROUTE_OPENROAD) flow/eco.tcl > $(ECO_DIR)/vxc_eco_shift.log 2>&1 || \
	  { tail -20 $(ECO_DIR)/vxc_eco_shift.log; exit 1; }
	ECO_MODE=func $(ROUTE_LOCK) $(ROUTE_OPENROAD) flow/eco.tcl > $(ECO_DIR)/vxc_eco.log 2>&1 || { tail -20 $(ECO_DIR)/vxc_eco.log; exit 1; }

$(FINAL_DIR)/vxc_final.odb: $(FINAL_DIR)/final.sha256 $(ECO_DIR)/vxc_eco.odb
	mkdir -p $(FINAL_DIR)
	$(ROUTE_OPENROAD) flow/final.tcl > $(FINAL_DIR)/vxc_final.log 2>&1 || { tail -20 $(FINAL_DIR)/vxc_final.log; exit 1; }

$(FINAL_DIR)/vxc_final.gds: $(FINAL_DIR)/gds.sha256 $(FINAL_DIR)/vxc_final.odb
	$(PYTHON_EXE) flow/gds.py $(FINAL_DIR)/vxc_final.def $@ \
	  --macro-lef $(KIT_LEF_DIR)/fakeram_256x64.lef --macro-lef $(PARENT_LEF) \
	  > $(FINAL_DIR)/vxc_gds.log 2>&1 || { tail -20 $(FINAL_DIR)/vxc_gds.log; exit 1; }

# one session a corner
$(VIEWS_DIR)/vxc_%.lib: $(VIEWS_DIR)/views.sha256 $(FINAL_DIR)/vxc_final.odb
	mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* $(ROUTE_OPENROAD) flow/views.tcl > $(VIEWS_DIR)/vxc_$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/vxc_$*.log; exit 1; }

$(VIEWS_DIR)/vxc.v: $(FINAL_DIR)/vxc_final.odb
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_DIR)/vxc_final.v $@

# sign-off, then the checks that the command leaves to the project
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_CHECKS_DIR := build/signoff_checks/$(LEVEL)
SIGNOFF_CORNERS_DIR := build/signoff_corners/$(LEVEL)
SIGNOFF_CHECKS := \
  "scan_shift python3 scripts/scan_shift_sim.py $(FINAL_DIR)/vxc_final.v --record $(LEVEL_DIR)/cts/vxc_scan_chains.csv" \
  "reset python3 scripts/reset_sim.py --netlist $(FINAL_DIR)/vxc_final.v" \
  "clock_insertion env CLOCK_INSERTION_ODB=$(FINAL_DIR)/vxc_final.odb CLOCK_INSERTION_SPEF=$(FINAL_DIR)/vxc_final.spef \
    openroad -no_init -exit scripts/clock_insertion.tcl" \
  "slvt python3 scripts/check_slvt.py $(FINAL_DIR)/vxc_final.odb" \
  "floorplan python3 scripts/check_floorplan.py $(LEVEL_DIR)/place/vxc_place.odb"
ifeq ($(LEVEL),vxc_tall)
SIGNOFF_CHECKS += "abstracts python3 scripts/check_abstracts.py $(LEVEL_DIR)"
endif

# power and static drop at every corner, beside the main run's own corner
POWER_CORNERS := TT SS FF

.PHONY: signoff-level

# Both levels: the shared synthesis first, then each level's flow and sign-off side by side, each into
# build/LEVEL/signoff.log. The sign-off runs of the two levels take turns (signoff-level holds a lock
# around them), since each reads or writes the one record and uses most of the cores.
signoff:
	$(MAKE) --no-print-directory synth
	@failed=0; pids=; \
	  for level in $(LEVELS); do \
	    mkdir -p build/$$level; \
	    $(MAKE) --no-print-directory LEVEL=$$level signoff-level > build/$$level/signoff.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || failed=1; done; \
	  for level in $(LEVELS); do \
	    echo "== $$level (build/$$level/signoff.log)"; \
	    grep -E '^(SIGNOFF|scan_shift|reset|clock_insertion|slvt|floorplan|abstracts|ir_) ' build/$$level/signoff.log \
	      || tail -n 20 build/$$level/signoff.log; \
	  done; \
	  exit $$failed

# With --record the command writes a level's figures into runs/signoff.csv (rows keyed by name) without comparing
# them; without it the record group judges them within 2% of those rows. Release 1.2 changed the RTL of both
# levels (the hasher's write queue), so both record; SIGNOFF_RECORD= on the command line compares instead, as a
# rerun of an unchanged release does.
SIGNOFF_RECORD_vxc ?= --record
SIGNOFF_RECORD_vxc_tall ?= --record
SIGNOFF_RECORD ?= $(SIGNOFF_RECORD_$(LEVEL))

# one level: its flow to the views, then sign-off (recording or comparing), the other power corners and the
# project's checks
signoff-level: gds views
	mkdir -p $(SIGNOFF_CHECKS_DIR)
	@exec 9> build/signoff.lock; flock 9; \
	  failed=0; \
	  signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) -j 12 || failed=1; \
	  pids=; \
	  for corner in $(POWER_CORNERS); do \
	    signoff run $(SIGNOFF_CONFIG) --only power,ir -D power_corner=$$corner --out $(SIGNOFF_CORNERS_DIR)/$$corner -j 4 \
	      > $(SIGNOFF_CHECKS_DIR)/ir_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for check in $(SIGNOFF_CHECKS); do \
	    set -- $$check; name=$$1; shift; \
	    if "$$@" > $(SIGNOFF_CHECKS_DIR)/$$name.log 2>&1; then result=pass; else result=FAIL; failed=1; fi; \
	    printf '%-16s %s  $(SIGNOFF_CHECKS_DIR)/%s.log\n' $$name $$result $$name; \
	  done; \
	  for pid in $$pids; do wait $$pid || failed=1; done; \
	  for corner in $(POWER_CORNERS); do \
	    printf '%-16s %s\n' ir_$$corner "$$(tail -n 1 $(SIGNOFF_CHECKS_DIR)/ir_$$corner.log)"; \
	  done; \
	  exit $$failed
