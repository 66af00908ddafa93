FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help
.SECONDEXPANSION:
uppercase = $(shell echo $(1) | tr a-z A-Z)

.PHONY: help FORCE
help:
	@echo "aut_limb:  aut_limb-synth aut_limb-floorplan aut_limb-place aut_limb-timing"
	@echo "           aut_limb-cts aut_limb-clock aut_limb-grt aut_limb-route aut_limb-eco aut_limb-final"
	@echo "           aut_limb-views aut_limb-image aut_limb-signoff"
	@echo "           aut_limb-check aut_limb-check-fault aut_limb-early"
	@echo "aut_top:   aut_top-synth aut_top-floorplan aut_top-place aut_top-scan aut_top-cts aut_top-clock"
	@echo "           aut_top-grt aut_top-route aut_top-final aut_top-gds aut_top-abstract aut_top-routed-image"
	@echo "           aut_top-figures aut_top-check aut_top-check-fault aut_top-early"
	@echo "own:       own-checks reset-xcheck scan-shift bist-final flat-timing slvt-share macro-power-lib"
	@echo "           ir-split ir-maps-run RUN=name"
	@echo "reports:   reports (timing by level, mode and corner, flat, BIST logs, IR) reports-fault"
	@echo "           and their -fault targets, which must see the check fail"
	@echo "model:     model"
	@echo "release:   signoff handoff (HANDOFF_LIMB_RUN=name HANDOFF_TOP_RUN=name) handoff-check-fault"
	@echo "ci:        ci"

# Synthesis maps flops to DFFHQx4, which has no scan twin, and the scan flops
# must stay sizable after the swap. The platform sets this list with '=', so
# it is replaced on the command line of every ORFS call.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# content stamps
#
# A stamp holds a hash of a stage's input files, of the ORFS settings that
# the stage reads (those that the flow's variable list gives to the stage, to
# all stages or to none) and of every file that those settings name. It is
# rewritten only when the hash changes, so a stage reruns when its inputs
# change in content, not when they are merely touched. Make's own messages
# (a parallel make's jobserver warning) are kept out of the settings.
orfs_stage_variables = $(filter-out NUM_CORES RUN_SCRIPT RUN_LOG_NAME_STEM,$(shell awk ' \
  /^[A-Z0-9_]+:/ {if (name != "" && (!staged || read)) print name; name = $$1; staged = 0; read = 0} \
  /^  stages:/ {staged = 1} \
  /^    - (All stages|$(1))$$/ {read = 1} \
  END {if (!staged || read) print name}' $(FLOW_HOME)/scripts/variables.yaml | tr -d :))
UNLISTED_VARIABLES := CORNERS SLOW_LIB_FILES FAST_LIB_FILES

# $(1) ORFS call, $(2) input files, $(3) stage
define refresh_stamp
	@mkdir -p $(@D)
	@$(1) $(addprefix print-,$(call orfs_stage_variables,$(3)) $(UNLISTED_VARIABLES)) | grep -v '^make\[[0-9]*\]: ' > $@.settings
	@{ cat $@.settings; \
	  sha256sum $(2) $$(tr ' ' '\n' < $@.settings | sort -u | while read -r word; do \
	    if [ -f "$$word" ]; then echo "$$word"; fi; done); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# reference model
.PHONY: model
model:
	verilator --binary -j 4 -Wno-fatal --top-module aut_model_check \
		-Mdir build/model -o aut_model_check \
		model/aut_model_pkg.sv model/aut_model_check.sv
	build/model/aut_model_check
	! build/model/aut_model_check +fault=1
	! build/model/aut_model_check +fault=2

# aut_limb
LIMB_WORK := build/aut_limb
LIMB_RESULTS := $(LIMB_WORK)/results/asap7/aut_limb/base
LIMB_REPORTS := $(LIMB_WORK)/reports/asap7/aut_limb/base
LIMB_STAMPS := $(LIMB_WORK)/stamps
LIMB_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/aut_limb/config.mk \
  WORK_HOME=$(CURDIR)/$(LIMB_WORK) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: aut_limb-synth aut_limb-floorplan aut_limb-place aut_limb-timing
aut_limb-synth: $(LIMB_RESULTS)/1_synth.odb
aut_limb-floorplan: $(LIMB_RESULTS)/2_floorplan.odb
aut_limb-place: $(LIMB_WORK)/placed.odb
aut_limb-timing: $(LIMB_REPORTS)/3_placed_timing.rpt

# synthesis
$(LIMB_STAMPS)/synth: FORCE
	$(call refresh_stamp,$(LIMB_ORFS),,synth)

$(LIMB_RESULTS)/1_synth.odb: $(LIMB_STAMPS)/synth
	rm -f $(LIMB_RESULTS)/clock_period.txt
	$(LIMB_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# floorplan, macros, pins, taps, grid and scan swap
$(LIMB_STAMPS)/floorplan: $(LIMB_RESULTS)/1_synth.odb FORCE
	$(call refresh_stamp,$(LIMB_ORFS),$(LIMB_RESULTS)/1_2_yosys.v $(LIMB_RESULTS)/1_synth.sdc,floorplan)

$(LIMB_RESULTS)/2_floorplan.odb: $(LIMB_STAMPS)/floorplan
	$(LIMB_ORFS) do-floorplan

# scan stitch, global placement, repair and legal placement
$(LIMB_STAMPS)/place: $(LIMB_RESULTS)/2_floorplan.odb FORCE
	$(call refresh_stamp,$(LIMB_ORFS),$(LIMB_RESULTS)/2_floorplan.odb $(LIMB_RESULTS)/2_floorplan.sdc,place)

$(LIMB_WORK)/placed.odb: $(LIMB_STAMPS)/place
	$(LIMB_ORFS) do-place
	cp $(LIMB_RESULTS)/3_place.odb $@

# placed timing at the slow corner
$(LIMB_REPORTS)/3_placed_timing.rpt: $(LIMB_WORK)/placed.odb flow/scripts/placed_timing.tcl constraints/aut_limb.func.sdc
	$(LIMB_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/placed_timing.tcl RUN_LOG_NAME_STEM=3_placed_timing \
	  TIMING_SDC=$(CURDIR)/constraints/aut_limb.func.sdc || { rm -f $@; exit 1; }

# clock tree, SRAM clocks beside the clock gates, repair against the tree
.PHONY: aut_limb-cts aut_limb-clock
aut_limb-cts: $(LIMB_WORK)/clocked.odb
aut_limb-clock: $(foreach corner,slow fast typical,$(LIMB_REPORTS)/4_port_clock_$(corner).rpt)

$(LIMB_STAMPS)/cts: $(LIMB_WORK)/placed.odb FORCE
	$(call refresh_stamp,$(LIMB_ORFS),$(LIMB_RESULTS)/3_place.odb $(LIMB_RESULTS)/3_place.sdc constraints/aut_limb.func.sdc,cts)

$(LIMB_WORK)/clocked.odb: $(LIMB_STAMPS)/cts
	$(LIMB_ORFS) do-cts
	cp $(LIMB_RESULTS)/4_cts.odb $@

# port registers and SRAMs against the mean clock arrival, one corner a session
$(LIMB_REPORTS)/4_port_clock_%.rpt: $(LIMB_WORK)/clocked.odb flow/scripts/port_clock.tcl flow/scripts/port_registers.tcl constraints/aut_limb.func.sdc
	$(LIMB_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/port_clock.tcl RUN_LOG_NAME_STEM=4_port_clock_$* \
	  CORNERS=$* CLOCK_ODB=$(CURDIR)/$< CLOCK_REPORT=$(CURDIR)/$@ \
	  TIMING_SDC=$(CURDIR)/constraints/aut_limb.func.sdc || { rm -f $@; exit 1; }

# global route, with repair against its parasitics
.PHONY: aut_limb-grt aut_limb-route aut_limb-final aut_limb-views aut_limb-image
aut_limb-grt: $(LIMB_WORK)/global_route.odb
aut_limb-route: $(LIMB_WORK)/routed.odb
aut_limb-final: $(LIMB_RESULTS)/6_final.gds $(foreach mode,func shift,$(LIMB_REPORTS)/6_final_timing_$(mode).rpt) \
  $(foreach corner,slow fast typical,$(LIMB_REPORTS)/6_port_clock_$(corner).rpt)
aut_limb-views: $(LIMB_WORK)/views/aut_limb.lef $(foreach corner,slow fast typical,$(LIMB_WORK)/views/aut_limb_$(corner).lib)
aut_limb-image: $(LIMB_WORK)/aut_limb_routed.png

$(LIMB_STAMPS)/grt: $(LIMB_WORK)/clocked.odb FORCE
	$(call refresh_stamp,$(LIMB_ORFS),$(LIMB_RESULTS)/4_cts.odb $(LIMB_RESULTS)/4_cts.sdc,grt)

$(LIMB_WORK)/global_route.odb: $(LIMB_STAMPS)/grt
	$(LIMB_ORFS) do-5_1_grt
	cp $(LIMB_RESULTS)/5_1_grt.odb $@

# detailed route and filler cells
$(LIMB_STAMPS)/route: $(LIMB_WORK)/global_route.odb FORCE
	$(call refresh_stamp,$(LIMB_ORFS),$(LIMB_RESULTS)/5_1_grt.odb $(LIMB_RESULTS)/5_1_grt.sdc,route)

$(LIMB_WORK)/routed.odb: $(LIMB_STAMPS)/route
	$(LIMB_ORFS) do-5_2_route do-5_3_fillcell
	cp $(LIMB_RESULTS)/5_3_fillcell.odb $@

# ECO on the routed block against extracted parasitics: late register leaves
# and hold, then incremental routing and fill
.PHONY: aut_limb-eco
aut_limb-eco: $(LIMB_WORK)/eco.odb

$(LIMB_STAMPS)/eco: $(LIMB_WORK)/routed.odb FORCE
	$(call refresh_stamp,$(LIMB_ORFS),$(LIMB_RESULTS)/5_3_fillcell.odb flow/scripts/eco_extract.tcl flow/scripts/eco_common.tcl flow/scripts/eco.tcl flow/scripts/port_registers.tcl flow/scripts/eco_fill.tcl constraints/aut_limb.func.sdc,route)

$(LIMB_WORK)/eco.odb: $(LIMB_STAMPS)/eco
	rm -f $(LIMB_RESULTS)/5_4_eco.odb
	$(LIMB_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_SPEF=$(CURDIR)/$(LIMB_WORK)/objects/5_4_eco.spef
	$(LIMB_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SPEF=$(CURDIR)/$(LIMB_WORK)/objects/5_4_eco.spef
	$(LIMB_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_fill.tcl RUN_LOG_NAME_STEM=5_4_eco_fill \
	  ECO_FILL_INPUT=5_4_eco_route.def ECO_FILL_OUTPUT=5_4_eco.odb
	test -s $(LIMB_RESULTS)/5_4_eco.odb
	cp $(LIMB_RESULTS)/5_4_eco.odb $(LIMB_RESULTS)/5_route.odb
	$(LIMB_ORFS) do-5_route.sdc
	cp $(LIMB_RESULTS)/5_4_eco.odb $@

# extraction, netlist, DEF and GDS
$(LIMB_STAMPS)/final: $(LIMB_WORK)/eco.odb FORCE
	$(call refresh_stamp,$(LIMB_ORFS),$(LIMB_RESULTS)/5_route.odb $(LIMB_RESULTS)/5_route.sdc,final)

$(LIMB_RESULTS)/6_final.gds: $(LIMB_STAMPS)/final
	$(LIMB_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# routed timing in each mode at both corners, from the committed SDC
$(LIMB_REPORTS)/6_final_timing_%.rpt: $(LIMB_RESULTS)/6_final.gds flow/scripts/final_timing.tcl scripts/timing_common.tcl constraints/aut_limb.%.sdc
	$(LIMB_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/final_timing.tcl RUN_LOG_NAME_STEM=6_final_timing_$* \
	  TIMING_SDC=$(CURDIR)/constraints/aut_limb.$*.sdc FINAL_REPORT=$(CURDIR)/$@ || { rm -f $@; exit 1; }

$(LIMB_REPORTS)/6_port_clock_%.rpt: $(LIMB_RESULTS)/6_final.gds flow/scripts/port_clock.tcl flow/scripts/port_registers.tcl constraints/aut_limb.func.sdc
	$(LIMB_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/port_clock.tcl RUN_LOG_NAME_STEM=6_port_clock_$* \
	  CORNERS=$* CLOCK_ODB=$(CURDIR)/$(LIMB_RESULTS)/6_final.odb CLOCK_SPEF=$(CURDIR)/$(LIMB_RESULTS)/6_final.spef \
	  CLOCK_REPORT=$(CURDIR)/$@ TIMING_SDC=$(CURDIR)/constraints/aut_limb.func.sdc || { mv -f $@ $@.failed; exit 1; }

# Views for the top, one corner a session, from the functional SDC without
# its driving cell.
$(LIMB_WORK)/views/aut_limb.sdc: constraints/aut_limb.func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(LIMB_WORK)/views/aut_limb_%.lib: $(LIMB_RESULTS)/6_final.gds $(LIMB_WORK)/views/aut_limb.sdc flow/scripts/views.tcl
	rm -f $@
	$(LIMB_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$* \
	  CORNERS=$* VIEW_SDC=$(CURDIR)/$(LIMB_WORK)/views/aut_limb.sdc VIEW_LIB=$(CURDIR)/$@
	test -s $@

$(LIMB_WORK)/views/aut_limb.lef: $(LIMB_RESULTS)/6_final.gds flow/scripts/abstract_lef.tcl
	mkdir -p $(@D)
	rm -f $@
	$(LIMB_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract_lef.tcl RUN_LOG_NAME_STEM=views_lef \
	  VIEW_LEF=$(CURDIR)/$@
	test -s $@

$(LIMB_WORK)/aut_limb_routed.png: $(LIMB_RESULTS)/6_final.gds flow/scripts/routed_image.tcl
	rm -f $@ $(LIMB_WORK)/aut_limb_routed_full.png
	$(LIMB_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/routed_image.tcl RUN_LOG_NAME_STEM=6_routed_image \
	  LIMB_IMAGE=$(CURDIR)/$(LIMB_WORK)/aut_limb_routed_full.png
	convert $(LIMB_WORK)/aut_limb_routed_full.png -resize 400x $@

# checks
.PHONY: aut_limb-check aut_limb-check-fault aut_limb-early
aut_limb-check: $(LIMB_WORK)/placed.odb
	$(LIMB_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(CURDIR)/$< CHECK_SYNTH=$(CURDIR)/$(LIMB_RESULTS)/1_synth.odb

# The check must fail on a copy of the placed design with one macro moved.
aut_limb-check-fault: $(LIMB_WORK)/placed.odb
	PLACED_ODB=$< FAULT_ODB=$(LIMB_WORK)/macro_moved.odb \
	  openroad -no_init -exit tests/cases/aut_limb_macro_moved.tcl
	if $(LIMB_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_fault \
	  CHECK_ODB=$(CURDIR)/$(LIMB_WORK)/macro_moved.odb CHECK_SYNTH=$(CURDIR)/$(LIMB_RESULTS)/1_synth.odb; \
	then echo "check_floorplan passed a moved macro"; exit 1; \
	else echo "check_floorplan failed on the moved macro, as it must"; fi

# floorplan figures of the top, on the routed top unless ODB names another
# database (PLACED=1 for one that is not routed yet)
TOP_CHECK_ODB = $(or $(ODB),$(TOP_RESULTS)/6_final.odb)
TOP_CHECK_WORK = $(OWN_WORK)/top_floorplan

.PHONY: aut_top-check aut_top-check-fault
aut_top-check:
	test -s $(TOP_CHECK_ODB) || { echo "aut_top-check: no database $(TOP_CHECK_ODB)"; exit 1; }
	mkdir -p $(TOP_CHECK_WORK)
	ODB=$(TOP_CHECK_ODB) PLACED=$(PLACED) \
	  openroad -no_init -no_splash -exit scripts/check_top_floorplan.tcl | tee $(TOP_CHECK_WORK)/check.log

# The check must fail on a copy of the database with u_limb3 moved 20 um
# south, and name the tall channel and the overlap, on a copy of the bump
# feeds with the third column moved 9 um east, and on a copy with one catch
# register of slice 4 moved 40 um east.
aut_top-check-fault:
	test -s $(TOP_CHECK_ODB) || { echo "aut_top-check-fault: no database $(TOP_CHECK_ODB)"; exit 1; }
	mkdir -p $(TOP_CHECK_WORK)
	PLACED_ODB=$(TOP_CHECK_ODB) FAULT_ODB=$(TOP_CHECK_WORK)/limb_moved.odb \
	  openroad -no_init -no_splash -exit tests/cases/aut_top_limb_moved.tcl
	! ODB=$(TOP_CHECK_WORK)/limb_moved.odb PLACED=$(PLACED) \
	  openroad -no_init -no_splash -exit scripts/check_top_floorplan.tcl | tee $(TOP_CHECK_WORK)/fault.log
	grep -q '^FAIL channels .*u_limb2 to u_limb3 28\.' $(TOP_CHECK_WORK)/fault.log
	grep -q '^FAIL partition overlap .*u_limb3 and u_limb4' $(TOP_CHECK_WORK)/fault.log
	@echo "check_top_floorplan failed on the moved partition, as it must"
	awk -F, -v OFS=, '/"M9"/ && $$2 + 0 > 120 && $$2 + 0 < 150 { $$2 = sprintf(" %.3f", $$2 + 9) } 1' \
	  signoff/aut_top.bumps.toml > $(TOP_CHECK_WORK)/bumps_shifted.toml
	! cmp -s signoff/aut_top.bumps.toml $(TOP_CHECK_WORK)/bumps_shifted.toml
	! ODB=$(TOP_CHECK_ODB) PLACED=$(PLACED) BUMPS=$(TOP_CHECK_WORK)/bumps_shifted.toml \
	  openroad -no_init -no_splash -exit scripts/check_top_floorplan.tcl | tee $(TOP_CHECK_WORK)/bump_fault.log
	grep -q '^FAIL bump array .*column 2 fits no 50 um pitch' $(TOP_CHECK_WORK)/bump_fault.log
	@echo "check_top_floorplan failed on the shifted bump column, as it must"
	PLACED_ODB=$(TOP_CHECK_ODB) FAULT_ODB=$(TOP_CHECK_WORK)/catch_moved.odb \
	  openroad -no_init -no_splash -exit tests/cases/aut_top_catch_moved.tcl
	! ODB=$(TOP_CHECK_WORK)/catch_moved.odb PLACED=$(PLACED) \
	  openroad -no_init -no_splash -exit scripts/check_top_floorplan.tcl | tee $(TOP_CHECK_WORK)/catch_fault.log
	grep -q '^FAIL catch registers .*bist_fail_out.*7.* off the band over u_limb4' $(TOP_CHECK_WORK)/catch_fault.log
	@echo "check_top_floorplan failed on the moved catch register, as it must"

aut_limb-early: $(LIMB_WORK)/placed.odb
	signoff run signoff/aut_limb.toml --early $<

# The port-clock reports of aut_limb-final hold the plan's 25 ps, which is
# tighter than sign-off's bar, so sign-off does not wait for them.
.PHONY: aut_limb-signoff
aut_limb-signoff: $(LIMB_RESULTS)/6_final.gds aut_limb-views
	signoff run signoff/aut_limb.toml --out build/signoff_limb


.PHONY: clean-aut_limb
clean-aut_limb:
	rm -rf $(LIMB_WORK)

# aut_top
TOP_WORK := build/aut_top
TOP_RESULTS := $(TOP_WORK)/results/asap7/aut_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/aut_top/base
TOP_STAMPS := $(TOP_WORK)/stamps
LIMB_VIEWS ?= build/aut_limb/views
TOP_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/aut_top/config.mk \
  WORK_HOME=$(CURDIR)/$(TOP_WORK) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  LIMB_VIEWS=$(LIMB_VIEWS)

.PHONY: aut_top-synth aut_top-floorplan aut_top-place aut_top-timing aut_top-image aut_top-early
.PHONY: aut_top-scan aut_top-cts aut_top-grt aut_top-route aut_top-final aut_top-gds aut_top-routed-image
aut_top-synth: $(TOP_RESULTS)/1_synth.odb
aut_top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
aut_top-place: $(TOP_RESULTS)/3_5_place_dp.odb
aut_top-timing: $(TOP_REPORTS)/3_placed_timing.rpt
aut_top-image: $(TOP_WORK)/aut_top_placed.png
aut_top-scan: $(TOP_RESULTS)/3_place.odb
aut_top-cts: $(TOP_RESULTS)/4_cts.odb
aut_top-grt: $(TOP_RESULTS)/5_1_grt.odb
aut_top-route: $(TOP_RESULTS)/5_route.odb
aut_top-final: $(TOP_RESULTS)/6_final.odb
aut_top-gds: $(TOP_RESULTS)/6_final.gds
aut_top-routed-image: $(TOP_WORK)/aut_top_routed.png $(TOP_WORK)/aut_top_gds.png

# The partitions are hardened blocks at the top: their abstract and per-corner
# Liberty come from the partition flow, or from LIMB_VIEWS.
.PHONY: aut_top-views
aut_top-views:
	@for view in aut_limb.lef aut_limb_slow.lib aut_limb_fast.lib; do \
	  test -s $(LIMB_VIEWS)/$$view || { echo "aut_top: no $$view in $(LIMB_VIEWS)"; exit 1; }; \
	done

# synthesis, with the partitions as black boxes
$(TOP_STAMPS)/synth: aut_top-views FORCE
	$(call refresh_stamp,$(TOP_ORFS),flow/top/product_adder_map.v,synth)

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	rm -f $(TOP_RESULTS)/clock_period.txt
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# die, partition stack, north region, pins, taps, grid and bumps
# The floorplan's own settings are not ORFS variables, so their lines count
# as an input of their own.
$(TOP_STAMPS)/floorplan: $(TOP_RESULTS)/1_synth.odb FORCE
	@mkdir -p $(@D)
	@grep -E '^export (TOP_(ASPECT|CHANNEL|NORTH|SOUTH|BUMP)|MACRO_ROWS)' flow/aut_top/config.mk > $@.top.new
	@if cmp -s $@.top.new $@.top; then rm $@.top.new; else mv $@.top.new $@.top; fi
	$(call refresh_stamp,$(TOP_ORFS),$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc $@.top,floorplan)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	$(TOP_ORFS) do-floorplan

# global placement, repair of long and high-fanout nets, legal placement
$(TOP_STAMPS)/place: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call refresh_stamp,$(TOP_ORFS),$(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc,place)

$(TOP_RESULTS)/3_5_place_dp.odb: $(TOP_STAMPS)/place
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp

# placed timing at the slow corner, and a picture of the placement
$(TOP_REPORTS)/3_placed_timing.rpt: $(TOP_RESULTS)/3_5_place_dp.odb flow/top/placed_timing.tcl
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/placed_timing.tcl RUN_LOG_NAME_STEM=3_placed_timing
	test -s $@

$(TOP_WORK)/aut_top_placed.png: $(TOP_RESULTS)/3_5_place_dp.odb flow/top/placed_image.tcl
	rm -f $@ $(TOP_WORK)/aut_top_placed_full.png
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/placed_image.tcl RUN_LOG_NAME_STEM=3_placed_image \
	  TOP_IMAGE=$(CURDIR)/$(TOP_WORK)/aut_top_placed_full.png
	convert $(TOP_WORK)/aut_top_placed_full.png -resize 25% $@

# scan swap and stitch on the placed database, which the tree then reads as
# the flow's placement
TOP_SCAN_SCRIPTS := flow/top/scan.tcl flow/top/scan_swap.tcl flow/top/scan_stitch.tcl

$(TOP_STAMPS)/scan: $(TOP_RESULTS)/3_5_place_dp.odb FORCE
	$(call refresh_stamp,$(TOP_ORFS),$(TOP_RESULTS)/3_5_place_dp.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_SCAN_SCRIPTS),scan)

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/scan
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/scan.tcl RUN_LOG_NAME_STEM=3_6_place_scan
	cp $(TOP_RESULTS)/3_6_place_scan.sdc $(TOP_RESULTS)/3_place.sdc
	cp $(TOP_RESULTS)/3_6_place_scan.odb $@

# spine and taps, leaf trees, levelling against the partitions, repair
$(TOP_STAMPS)/cts: $(TOP_RESULTS)/3_place.odb FORCE
	@mkdir -p $(@D)
	@grep -E '^export TOP_(SPINE|TRUNK|REPAIR|LEAF|TAP)' flow/aut_top/config.mk > $@.top.new
	@if cmp -s $@.top.new $@.top; then rm $@.top.new; else mv $@.top.new $@.top; fi
	$(call refresh_stamp,$(TOP_ORFS),$(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc constraints/aut_top.func.sdc flow/top/clock_level.tcl flow/top/clock_layers.tcl $@.top,cts)

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts
	$(TOP_ORFS) do-cts

# clock figures after the tree, one corner a session
TOP_CLOCK_FIGURES := $(foreach corner,slow fast typical,$(TOP_REPORTS)/4_clock_$(corner).rpt)
.PHONY: aut_top-clock
aut_top-clock: $(TOP_CLOCK_FIGURES)

$(TOP_REPORTS)/4_clock_%.rpt: $(TOP_RESULTS)/4_cts.odb flow/top/clock_report.tcl flow/top/clock_level.tcl constraints/aut_top.func.sdc
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/clock_report.tcl RUN_LOG_NAME_STEM=4_clock_$* \
	  CORNERS=$* CLOCK_ODB=$(CURDIR)/$< CLOCK_REPORT=$(CURDIR)/$@
	test -s $@

# global route
$(TOP_STAMPS)/grt: $(TOP_RESULTS)/4_cts.odb FORCE
	@mkdir -p $(@D)
	@grep -E '^export TOP_GRT' flow/aut_top/config.mk > $@.top.new
	@if cmp -s $@.top.new $@.top; then rm $@.top.new; else mv $@.top.new $@.top; fi
	$(call refresh_stamp,$(TOP_ORFS),$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc flow/top/clock_layers.tcl $@.top,grt)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt
	$(TOP_ORFS) do-5_1_grt

# detailed route and filler cells
$(TOP_STAMPS)/route: $(TOP_RESULTS)/5_1_grt.odb FORCE
	$(call refresh_stamp,$(TOP_ORFS),$(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc,route)

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed top against extracted parasitics: the clock levelled
# again, slew and load, setup, hold, then the changed nets routed again and
# fill on a copy read from DEF
.PHONY: aut_top-eco
aut_top-eco: $(TOP_WORK)/eco.odb

$(TOP_STAMPS)/eco: $(TOP_RESULTS)/5_route.odb FORCE
	@mkdir -p $(@D)
	@grep -E '^export (TOP_ECO|HOLD_SLACK)' flow/aut_top/config.mk > $@.top.new
	@if cmp -s $@.top.new $@.top; then rm $@.top.new; else mv $@.top.new $@.top; fi
	$(call refresh_stamp,$(TOP_ORFS),$(TOP_RESULTS)/5_3_fillcell.odb flow/scripts/eco_extract.tcl flow/scripts/eco_common.tcl flow/top/eco.tcl flow/top/clock_level.tcl flow/top/eco_level.tcl flow/scripts/eco_fill.tcl flow/top/eco_sdc.tcl constraints/aut_top.func.sdc constraints/aut_top.shift.sdc $@.top,route)

$(TOP_WORK)/eco.odb: $(TOP_STAMPS)/eco
	rm -f $(TOP_RESULTS)/5_4_eco.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  ECO_SPEF=$(CURDIR)/$(TOP_WORK)/objects/5_4_eco.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SPEF=$(CURDIR)/$(TOP_WORK)/objects/5_4_eco.spef
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_fill.tcl RUN_LOG_NAME_STEM=5_4_eco_fill \
	  ECO_FILL_INPUT=5_4_eco_route.def ECO_FILL_OUTPUT=5_4_eco.odb
	test -s $(TOP_RESULTS)/5_4_eco.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_sdc.tcl RUN_LOG_NAME_STEM=5_4_eco_sdc
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_4_eco.odb $@

# The final ECO on the routed ECO's own extraction: the last setup, slew,
# load and hold misses, with only the nets that it changes routed again;
# then setup on its own routed extraction by threshold-voltage swaps alone,
# which change no wire
.PHONY: aut_top-eco-final
aut_top-eco-final: $(TOP_WORK)/eco_final.odb

$(TOP_STAMPS)/eco_final: $(TOP_WORK)/eco.odb FORCE
	@mkdir -p $(@D)
	@grep -E '^export (TOP_ECO|HOLD_SLACK|FINAL_ECO)' flow/aut_top/config.mk > $@.top.new
	@if cmp -s $@.top.new $@.top; then rm $@.top.new; else mv $@.top.new $@.top; fi
	$(call refresh_stamp,$(TOP_ORFS),$(TOP_WORK)/eco.odb flow/top/eco_final_extract.tcl flow/scripts/eco_common.tcl flow/top/eco_final_access_cells.txt flow/top/eco_final.tcl flow/top/eco_final_vt.tcl flow/top/eco_final_slew.tcl flow/scripts/eco_fill.tcl flow/top/clock_layers.tcl scripts/flat_timing.sh scripts/flat_timing.tcl scripts/timing_common.tcl $(FLAT_LIMB_NETLIST) $(FLAT_LIMB_SPEF) constraints/aut_top.func.sdc constraints/aut_top.shift.sdc $@.top,route)

ECO_FINAL_OBJECTS := $(TOP_WORK)/objects/eco_final
FINAL_ECO_FLAT_SLACK = $(shell sed -n 's/^export FINAL_ECO_FLAT_SLACK = //p' flow/aut_top/config.mk)
$(TOP_WORK)/eco_final.odb: $(TOP_STAMPS)/eco_final
	mkdir -p $(ECO_FINAL_OBJECTS)
	rm -f $(TOP_RESULTS)/5_5_eco_final.odb $(TOP_REPORTS)/5_5_eco_final_drc.rpt $(TOP_RESULTS)/5_5_eco_final_route_clock_record.tcl
	cp $(TOP_RESULTS)/5_4_eco_route.odb $(TOP_RESULTS)/5_5_eco_final_input.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_final_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_final_extract \
	  ECO_FINAL_INPUT=5_5_eco_final_input.odb ECO_SPEF=$(CURDIR)/$(ECO_FINAL_OBJECTS)/5_5_eco_final.spef \
	  ECO_NETLIST=$(CURDIR)/$(ECO_FINAL_OBJECTS)/5_5_eco_final.v
	rm -rf $(ECO_FINAL_OBJECTS)/flat_hold.tsv $(ECO_FINAL_OBJECTS)/flat
	$(FLAT_INPUTS) FLAT_TOP_NETLIST=$(ECO_FINAL_OBJECTS)/5_5_eco_final.v \
	  FLAT_TOP_SPEF=$(ECO_FINAL_OBJECTS)/5_5_eco_final.spef FLAT_LIMB_NETLIST=$(FLAT_LIMB_NETLIST) \
	  FLAT_WORK=$(ECO_FINAL_OBJECTS)/flat FLAT_ENDPOINTS=$(ECO_FINAL_OBJECTS)/flat_hold.tsv \
	  FLAT_ENDPOINT_SLACK=$(FINAL_ECO_FLAT_SLACK) scripts/flat_timing.sh func fast \
	  || grep -qE '^flat-timing: FAIL func fast: .*; missed: (setup, )?hold$$' $(ECO_FINAL_OBJECTS)/flat/func_fast.log
	test "$$(tail -n 1 $(ECO_FINAL_OBJECTS)/flat_hold.tsv)" = end
	cp flow/top/eco_final_access_cells.txt $(ECO_FINAL_OBJECTS)/access_cells.txt
	for attempt in 1 2 3; do \
	  if $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_final.tcl RUN_LOG_NAME_STEM=5_5_eco_final \
	    ECO_FINAL_INPUT=5_5_eco_final_input.odb ECO_SPEF=$(CURDIR)/$(ECO_FINAL_OBJECTS)/5_5_eco_final.spef \
	    ECO_FLAT_HOLD=$(CURDIR)/$(ECO_FINAL_OBJECTS)/flat_hold.tsv \
	    ECO_ACCESS_CELLS=$(CURDIR)/$(ECO_FINAL_OBJECTS)/access_cells.txt; then break; fi; \
	  cell=$$(awk '/DRT-1231\] Pin /{pin=$$4} END{print pin}' $(TOP_WORK)/logs/asap7/aut_top/base/5_5_eco_final.log | sed 's|/[^/]*$$||'); \
	  if [ -z "$$cell" ] || [ $$attempt = 3 ] || grep -qxF "$$cell" $(ECO_FINAL_OBJECTS)/access_cells.txt; then exit 1; fi; \
	  echo "final ECO, attempt $$attempt: no access point on a pin of $$cell, which is freed in the next"; \
	  echo "$$cell" >> $(ECO_FINAL_OBJECTS)/access_cells.txt; \
	done
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_final_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_final_route_extract \
	  ECO_FINAL_INPUT=5_5_eco_final_route.odb ECO_SPEF=$(CURDIR)/$(ECO_FINAL_OBJECTS)/5_5_eco_final_route.spef \
	  ECO_NETLIST=$(CURDIR)/$(ECO_FINAL_OBJECTS)/5_5_eco_final_route.v
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_final_vt.tcl RUN_LOG_NAME_STEM=5_5_eco_final_vt \
	  ECO_VT_INPUT=5_5_eco_final_route.odb ECO_SPEF=$(CURDIR)/$(ECO_FINAL_OBJECTS)/5_5_eco_final_route.spef
	# The slew step's own routing moves wires of nets beside it, which can put
	# another load over the target: each later pass reads a fresh extraction,
	# until a pass finds no load over the target and has no tap to level,
	# three passes at most. A pass that puts a repeater on a clock line
	# leaves the levelling of the taps to the next (eco_final_slew.tcl).
	spef=5_5_eco_final_route.spef; \
	for pass in 1 2 3; do \
	  if [ $$pass -gt 1 ]; then \
	    spef=5_5_eco_final_slew_$$pass.spef; \
	    $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_final_extract.tcl RUN_LOG_NAME_STEM=5_5_eco_final_slew_extract_$$pass \
	      ECO_FINAL_INPUT=5_5_eco_final_route.odb ECO_SPEF=$(CURDIR)/$(ECO_FINAL_OBJECTS)/$$spef \
	      ECO_NETLIST=$(CURDIR)/$(ECO_FINAL_OBJECTS)/5_5_eco_final_slew_$$pass.v; \
	  fi; \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_final_slew.tcl RUN_LOG_NAME_STEM=5_5_eco_final_slew_$$pass \
	    ECO_SLEW_INPUT=5_5_eco_final_route.odb ECO_SPEF=$(CURDIR)/$(ECO_FINAL_OBJECTS)/$$spef; \
	  if grep -q '^eco_final_slew: no load over' $(TOP_WORK)/logs/asap7/aut_top/base/5_5_eco_final_slew_$$pass.log; then \
	    break; \
	  fi; \
	done
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_fill.tcl RUN_LOG_NAME_STEM=5_5_eco_final_fill \
	  ECO_FILL_INPUT=5_5_eco_final_route.def ECO_FILL_OUTPUT=5_5_eco_final.odb
	test -s $(TOP_RESULTS)/5_5_eco_final.odb
	cp $(TOP_RESULTS)/5_5_eco_final.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_5_eco_final.odb $@

# Setup on the final ECO's routed result, traded from hold cells where hold
# allows, on that result's own extraction and flat timing
.PHONY: aut_top-eco-trade
aut_top-eco-trade: $(TOP_WORK)/eco_trade.odb

$(TOP_STAMPS)/eco_trade: $(TOP_WORK)/eco_final.odb FORCE
	@mkdir -p $(@D)
	@grep -E '^export (HOLD_SLACK|FINAL_ECO_FLAT|ROUTED_TRADE)' flow/aut_top/config.mk > $@.top.new
	@if cmp -s $@.top.new $@.top; then rm $@.top.new; else mv $@.top.new $@.top; fi
	$(call refresh_stamp,$(TOP_ORFS),$(TOP_WORK)/eco_final.odb $(TOP_RESULTS)/5_5_eco_final_route.odb $(TOP_RESULTS)/5_5_eco_final_route.def flow/top/eco_final_extract.tcl flow/scripts/eco_common.tcl flow/top/eco_trade.tcl flow/top/eco_final_access_cells.txt flow/scripts/eco_fill.tcl scripts/flat_timing.sh scripts/flat_timing.tcl scripts/timing_common.tcl $(FLAT_LIMB_NETLIST) $(FLAT_LIMB_SPEF) constraints/aut_top.func.sdc $@.top,route)

ECO_TRADE_OBJECTS := $(TOP_WORK)/objects/eco_trade
$(TOP_WORK)/eco_trade.odb: $(TOP_STAMPS)/eco_trade
	mkdir -p $(ECO_TRADE_OBJECTS)
	rm -f $(TOP_RESULTS)/5_6_eco_trade.odb
	cp $(TOP_RESULTS)/5_5_eco_final_route.odb $(TOP_RESULTS)/5_6_eco_trade_route.odb
	cp $(TOP_RESULTS)/5_5_eco_final_route.def $(TOP_RESULTS)/5_6_eco_trade_route.def
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_final_extract.tcl RUN_LOG_NAME_STEM=5_6_eco_trade_extract \
	  ECO_FINAL_INPUT=5_6_eco_trade_route.odb ECO_SPEF=$(CURDIR)/$(ECO_TRADE_OBJECTS)/5_6_eco_trade.spef \
	  ECO_NETLIST=$(CURDIR)/$(ECO_TRADE_OBJECTS)/5_6_eco_trade.v
	rm -rf $(ECO_TRADE_OBJECTS)/flat_hold.tsv $(ECO_TRADE_OBJECTS)/flat
	$(FLAT_INPUTS) FLAT_TOP_NETLIST=$(ECO_TRADE_OBJECTS)/5_6_eco_trade.v \
	  FLAT_TOP_SPEF=$(ECO_TRADE_OBJECTS)/5_6_eco_trade.spef FLAT_LIMB_NETLIST=$(FLAT_LIMB_NETLIST) \
	  FLAT_WORK=$(ECO_TRADE_OBJECTS)/flat FLAT_ENDPOINTS=$(ECO_TRADE_OBJECTS)/flat_hold.tsv \
	  FLAT_ENDPOINT_SLACK=$(FINAL_ECO_FLAT_SLACK) scripts/flat_timing.sh func fast \
	  || grep -qE '^flat-timing: FAIL func fast: .*; missed: (setup, )?hold$$' $(ECO_TRADE_OBJECTS)/flat/func_fast.log
	test "$$(tail -n 1 $(ECO_TRADE_OBJECTS)/flat_hold.tsv)" = end
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_trade.tcl RUN_LOG_NAME_STEM=5_6_eco_trade \
	  ECO_TRADE_INPUT=5_6_eco_trade_route.odb ECO_SPEF=$(CURDIR)/$(ECO_TRADE_OBJECTS)/5_6_eco_trade.spef \
	  ECO_FLAT_HOLD=$(CURDIR)/$(ECO_TRADE_OBJECTS)/flat_hold.tsv \
	  ECO_ACCESS_CELLS=$(CURDIR)/flow/top/eco_final_access_cells.txt
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_fill.tcl RUN_LOG_NAME_STEM=5_6_eco_trade_fill \
	  ECO_FILL_INPUT=5_6_eco_trade_route.def ECO_FILL_OUTPUT=5_6_eco_trade.odb
	test -s $(TOP_RESULTS)/5_6_eco_trade.odb
	cp $(TOP_RESULTS)/5_6_eco_trade.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_6_eco_trade.odb $@

# Hold on the traded database's own extraction, by threshold swaps alone
.PHONY: aut_top-eco-hold
aut_top-eco-hold: $(TOP_WORK)/eco_hold.odb

$(TOP_STAMPS)/eco_hold: $(TOP_WORK)/eco_trade.odb FORCE
	@mkdir -p $(@D)
	@grep -E '^export (HOLD_SLACK|FINAL_ECO_VT)' flow/aut_top/config.mk > $@.top.new
	@if cmp -s $@.top.new $@.top; then rm $@.top.new; else mv $@.top.new $@.top; fi
	$(call refresh_stamp,$(TOP_ORFS),$(TOP_WORK)/eco_trade.odb flow/top/eco_final_extract.tcl flow/scripts/eco_common.tcl flow/top/eco_hold.tcl constraints/aut_top.func.sdc $@.top,route)

ECO_HOLD_OBJECTS := $(TOP_WORK)/objects/eco_hold
$(TOP_WORK)/eco_hold.odb: $(TOP_STAMPS)/eco_hold
	mkdir -p $(ECO_HOLD_OBJECTS)
	rm -f $(TOP_RESULTS)/5_7_eco_hold.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_final_extract.tcl RUN_LOG_NAME_STEM=5_7_eco_hold_extract \
	  ECO_FINAL_INPUT=5_6_eco_trade.odb ECO_SPEF=$(CURDIR)/$(ECO_HOLD_OBJECTS)/5_7_eco_hold.spef \
	  ECO_NETLIST=$(CURDIR)/$(ECO_HOLD_OBJECTS)/5_7_eco_hold.v
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_hold.tcl RUN_LOG_NAME_STEM=5_7_eco_hold \
	  ECO_HOLD_INPUT=5_6_eco_trade.odb ECO_HOLD_OUTPUT=5_7_eco_hold.odb \
	  ECO_SPEF=$(CURDIR)/$(ECO_HOLD_OBJECTS)/5_7_eco_hold.spef
	test -s $(TOP_RESULTS)/5_7_eco_hold.odb
	cp $(TOP_RESULTS)/5_7_eco_hold.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/5_7_eco_hold.odb $@

# extraction, netlist and DEF
$(TOP_STAMPS)/final: $(TOP_WORK)/eco_hold.odb FORCE
	$(call refresh_stamp,$(TOP_ORFS),$(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc,final)

$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/final
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# GDS, with the partition's GDS merged in
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	rm -f $@
	$(TOP_ORFS) do-gds
	test -s $@

$(TOP_WORK)/aut_top_routed.png: $(TOP_RESULTS)/6_final.odb flow/top/routed_image.tcl
	rm -f $@ $(TOP_WORK)/aut_top_routed_full.png
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/routed_image.tcl RUN_LOG_NAME_STEM=6_routed_image \
	  TOP_IMAGE=$(CURDIR)/$(TOP_WORK)/aut_top_routed_full.png
	convert $(TOP_WORK)/aut_top_routed_full.png -resize 300x $@

# the merged GDS drawn up to M7, for the README
$(TOP_WORK)/aut_top_gds.png: $(TOP_RESULTS)/6_final.gds scripts/gds_image.py
	rm -f $@
	klayout -b -r scripts/gds_image.py -rd gds=$< -rd out=$@ -rd width=300 -rd height=1050
	test -s $@

# routed timing and clock arrivals, one mode and corner a session
TOP_FIGURES := $(foreach mode,func shift,$(foreach corner,slow fast typical,$(TOP_REPORTS)/6_routed_$(mode)_$(corner).rpt))
.PHONY: aut_top-figures
aut_top-figures: $(TOP_FIGURES)

$(TOP_REPORTS)/6_routed_%.rpt: $(TOP_RESULTS)/6_final.odb flow/top/routed_timing.tcl constraints/aut_top.func.sdc constraints/aut_top.shift.sdc
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/routed_timing.tcl RUN_LOG_NAME_STEM=6_routed_$* \
	  CORNERS=$(word 2,$(subst _, ,$*)) TIMING_MODE=$(word 1,$(subst _, ,$*)) \
	  TIMING_SDC=$(CURDIR)/constraints/aut_top.$(word 1,$(subst _, ,$*)).sdc TIMING_REPORT=$(CURDIR)/$@
	test -s $@

aut_top-early: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/aut_top.toml --early $<

.PHONY: clean-aut_top
clean-aut_top:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/objects $(TOP_WORK)/reports $(TOP_STAMPS)

# own checks
OWN_WORK := build/own_checks
CELL_MODELS := $(OWN_WORK)/cells.v
SIM_MODELS ?= $(CELL_MODELS) tests/fakeram7_256x32.v
XCHECK_NETLIST ?=
LEVEL ?= aut_limb
NETLIST ?= $(if $(filter aut_limb,$(LEVEL)),$(OWN_WORK)/aut_limb_placed.v)
ODB ?=
MACRO_MW := 1.5
CLK_PERIOD_NS := 0.943
KIT_MACRO_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
MACRO_POWER_LIB := $(OWN_WORK)/macro_power/fakeram7_256x32.lib

.PHONY: reset-xcheck reset-xcheck-fault scan-shift scan-shift-fault bist-final bist-final-fault
.PHONY: macro-power-lib slvt-share slvt-share-fault

# kit cell models for Icarus, all thresholds
$(CELL_MODELS): scripts/cell_models.sh
	FLOW_HOME=$(FLOW_HOME) scripts/cell_models.sh $@

# four-state reset simulation, on the RTL or on XCHECK_NETLIST
reset-xcheck: $(CELL_MODELS)
	NETLIST='$(XCHECK_NETLIST)' MODELS='$(SIM_MODELS)' scripts/reset_xcheck.sh $(OWN_WORK)/reset_xcheck

# The check must fail on a copy of the RTL without the read-out reset.
reset-xcheck-fault: $(CELL_MODELS)
	rm -rf $(OWN_WORK)/reset_fault
	mkdir -p $(OWN_WORK)/reset_fault
	cp -r rtl $(OWN_WORK)/reset_fault/
	patch -s -d $(OWN_WORK)/reset_fault -p1 < tests/cases/reset_xcheck_read_active.patch
	! RTL_ROOT=$(OWN_WORK)/reset_fault MODELS='$(SIM_MODELS)' scripts/reset_xcheck.sh $(OWN_WORK)/reset_fault
	grep -q '^reset_xcheck: FAIL, [0-9]* errors' $(OWN_WORK)/reset_fault/reset_xcheck.log
	@echo "reset-xcheck failed without the read-out reset, as it must"

# scan shift through every chain of NETLIST, by default the placed partition
$(OWN_WORK)/aut_limb_placed.v: $(LIMB_WORK)/placed.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	ODB=$< NETLIST=$@ openroad -no_init -no_splash -exit scripts/write_netlist.tcl

scan-shift: $(NETLIST) $(CELL_MODELS)
	FLOW_HOME=$(FLOW_HOME) LEVEL=$(LEVEL) NETLIST='$(NETLIST)' MODELS='$(SIM_MODELS)' \
	  scripts/scan_shift.sh $(OWN_WORK)/scan_shift_$(LEVEL)

# The check must fail on a copy of the netlist with a link swapped between
# two chains.
SCAN_FAULT_WORK := $(OWN_WORK)/scan_fault_$(LEVEL)

scan-shift-fault: $(NETLIST) $(CELL_MODELS)
	mkdir -p $(SCAN_FAULT_WORK)
	FLOW_HOME=$(FLOW_HOME) NETLIST='$(NETLIST)' TOP=$(LEVEL) FAULT_NETLIST=$(SCAN_FAULT_WORK)/swapped.v \
	  openroad -no_init -no_splash -exit tests/cases/scan_link_swapped.tcl | grep -v '^\[INFO'
	! FLOW_HOME=$(FLOW_HOME) LEVEL=$(LEVEL) NETLIST=$(SCAN_FAULT_WORK)/swapped.v MODELS='$(SIM_MODELS)' \
	  scripts/scan_shift.sh $(SCAN_FAULT_WORK)
	grep -q '^scan_shift: FAIL' $(SCAN_FAULT_WORK)/scan_shift.log
	@echo "scan-shift failed on the swapped link, as it must"

# The trace must reject a copy of the netlist in which one scan flop has its
# SE tied low instead of driven from scan_en.
ENABLE_FAULT_WORK := $(OWN_WORK)/scan_enable_fault_$(LEVEL)

.PHONY: scan-enable-fault
scan-enable-fault: $(NETLIST) $(CELL_MODELS)
	mkdir -p $(ENABLE_FAULT_WORK)
	FLOW_HOME=$(FLOW_HOME) NETLIST='$(NETLIST)' TOP=$(LEVEL) FAULT_NETLIST=$(ENABLE_FAULT_WORK)/cut.v \
	  openroad -no_init -no_splash -exit tests/cases/scan_enable_cut.tcl | grep -v '^\[INFO'
	! FLOW_HOME=$(FLOW_HOME) LEVEL=$(LEVEL) NETLIST=$(ENABLE_FAULT_WORK)/cut.v MODELS='$(SIM_MODELS)' \
	  scripts/scan_shift.sh $(ENABLE_FAULT_WORK)
	grep -q '^scan-trace: SE of 1 of [0-9]* scan flops not on scan_en through buffers' $(ENABLE_FAULT_WORK)/scan_trace.log
	grep -q '^scan-trace: SE of .* from .*(TIELO' $(ENABLE_FAULT_WORK)/scan_trace.log
	@echo "scan-trace failed on the tied scan enable, as it must"

# memory BIST on the final netlists, one level a run
BIST_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
BIST_LIMB_NETLIST ?= $(LIMB_RESULTS)/6_final.v
BIST_NETLIST := $(strip $(if $(filter aut_top,$(LEVEL)),$(BIST_TOP_NETLIST)) $(BIST_LIMB_NETLIST))
BIST_WORK := $(OWN_WORK)/bist_$(LEVEL)
BIST_SIM := $(BIST_WORK)/sim/bist_netlist_tb
BIST_BENCH := tests/bist_netlist_tb.sv tests/flop_models.v tb/fakeram7_256x32.sv tb/aut_tb_pkg.sv model/aut_model_pkg.sv

# The simulator is built again when the list of netlists changes, not only
# when a netlist is newer.
$(BIST_WORK)/netlists: FORCE
	@mkdir -p $(@D)
	@echo '$(BIST_NETLIST)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BIST_SIM): $(BIST_WORK)/netlists $(BIST_NETLIST) $(BIST_BENCH) scripts/bist_netlist.sh $(CELL_MODELS)
	LEVEL=$(LEVEL) NETLIST='$(BIST_NETLIST)' CELLS=$(CELL_MODELS) scripts/bist_netlist.sh build $(@D)

bist-final: $(BIST_SIM)
	LEVEL=$(LEVEL) scripts/bist_netlist.sh run $(BIST_WORK)/sim $(BIST_WORK)

# The run must fail on bit 9 stuck at 1 at address 167 of bank 5, buffer B,
# in u_limb3 at the top, and name that macro.
BIST_STUCK := +stuck_bank=5 +stuck_buffer=1 +stuck_bit=9 +stuck_value=1 +stuck_address=167
BIST_STUCK_MACRO := $(if $(filter aut_top,$(LEVEL)),u_limb3 )bank 5 buffer B

bist-final-fault: $(BIST_SIM)
	! LEVEL=$(LEVEL) scripts/bist_netlist.sh run $(BIST_WORK)/sim $(BIST_WORK)_fault \
	  $(BIST_STUCK) $(if $(filter aut_top,$(LEVEL)),+stuck_partition=3)
	grep -q '^bist_netlist: FAIL, 1 of [0-9]* macros' $(BIST_WORK)_fault/bist.log
	grep -q '^bist_netlist: macro $(BIST_STUCK_MACRO) failed' $(BIST_WORK)_fault/bist.log
	@echo "bist-final failed on the stuck bit in $(BIST_STUCK_MACRO) and named it, as it must"

# macro Liberty for the power and IR runs
$(MACRO_POWER_LIB): scripts/macro_power_lib.tcl $(KIT_MACRO_LIB)
	MACRO_LIB=$(KIT_MACRO_LIB) MACRO_LIB_COPY=$@ MACRO_MW=$(MACRO_MW) PERIOD_NS=$(CLK_PERIOD_NS) \
	  tclsh scripts/macro_power_lib.tcl

# The copy must read 1.5 mW a macro in OpenSTA, and the kit Liberty must not.
macro-power-lib: $(MACRO_POWER_LIB)
	WORK=$(OWN_WORK)/macro_power LIB=$< MACRO_MW=$(MACRO_MW) PERIOD_NS=$(CLK_PERIOD_NS) \
	  sta -no_init -no_splash -exit scripts/macro_power_check.tcl
	! WORK=$(OWN_WORK)/macro_power LIB=$(KIT_MACRO_LIB) MACRO_MW=$(MACRO_MW) PERIOD_NS=$(CLK_PERIOD_NS) \
	  sta -no_init -no_splash -exit scripts/macro_power_check.tcl | tee $(OWN_WORK)/macro_power/kit.log
	grep -q '^macro-power: FAIL, [0-9.]* mW' $(OWN_WORK)/macro_power/kit.log
	@echo "the kit Liberty misses 1.5 mW a macro, as it must"

# SLVT share of the standard cells in ODB, or else in NETLIST
slvt-share: $(if $(ODB),$(ODB),$(NETLIST))
	FLOW_HOME=$(FLOW_HOME) ODB='$(ODB)' NETLIST='$(NETLIST)' TOP=$(LEVEL) \
	  openroad -no_init -no_splash -exit scripts/slvt_share.tcl | grep -v '^\[INFO'

slvt-share-fault:
	mkdir -p $(OWN_WORK)
	! FLOW_HOME=$(FLOW_HOME) ODB= NETLIST=tests/cases/slvt_heavy.v TOP=slvt_heavy \
	  openroad -no_init -no_splash -exit scripts/slvt_share.tcl | grep -v '^\[INFO' | tee $(OWN_WORK)/slvt_heavy.log
	grep -q '^slvt-share: FAIL, SLVT is' $(OWN_WORK)/slvt_heavy.log
	@echo "slvt-share failed on the SLVT-heavy netlist, as it must"

# flat timing of both levels, one mode and corner a session, two sessions at
# once because each holds the whole design
FLAT_WORK := build/flat_timing
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_LIMB_NETLIST ?= $(LIMB_RESULTS)/6_final.v
FLAT_LIMB_SPEF ?= $(LIMB_RESULTS)/6_final.spef
FLAT_FUNC_SDC ?= constraints/aut_top.func.sdc
FLAT_SHIFT_SDC ?= constraints/aut_top.shift.sdc
FLAT_SLOW_LIBS ?=
FLAT_FAST_LIBS ?=
FLAT_TYPICAL_LIBS ?=
FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow fast typical,flat-timing-$(mode)-$(corner)))
FLAT_INPUTS = FLOW_HOME=$(FLOW_HOME) FLAT_MACRO_LIB=$(KIT_MACRO_LIB) \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_LIMB_SPEF=$(FLAT_LIMB_SPEF) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_FUNC_SDC=$(FLAT_FUNC_SDC) FLAT_SHIFT_SDC=$(FLAT_SHIFT_SDC) \
  FLAT_SLOW_LIBS='$(FLAT_SLOW_LIBS)' FLAT_FAST_LIBS='$(FLAT_FAST_LIBS)' FLAT_TYPICAL_LIBS='$(FLAT_TYPICAL_LIBS)'

.PHONY: flat-timing flat-timing-fault $(FLAT_SESSIONS)
flat-timing:
	$(MAKE) --no-print-directory -k -j2 $(FLAT_SESSIONS) || { echo "flat-timing: at least one session failed"; exit 1; }

$(FLAT_SESSIONS): flat-timing-%:
	$(FLAT_INPUTS) FLAT_LIMB_NETLIST=$(FLAT_LIMB_NETLIST) FLAT_WORK=$(FLAT_WORK) scripts/flat_timing.sh $(subst -, ,$*)

# The check must fail on a copy of the partition netlist with one register's
# clock delayed by a buffer chain, and name that register at the late end of
# each copy's skew.
FLAT_FAULT := $(FLAT_WORK)/fault
flat-timing-fault:
	mkdir -p $(FLAT_FAULT)
	FLOW_HOME=$(FLOW_HOME) NETLIST=$(FLAT_LIMB_NETLIST) FAULT_NETLIST=$(FLAT_FAULT)/aut_limb.v \
	  FAULT_REGISTER=$(FLAT_FAULT)/register.txt \
	  openroad -no_init -no_splash -exit tests/cases/flat_clock_delay.tcl | grep -v '^\[INFO'
	! $(FLAT_INPUTS) FLAT_LIMB_NETLIST=$(FLAT_FAULT)/aut_limb.v FLAT_WORK=$(FLAT_FAULT) scripts/flat_timing.sh func slow
	grep -q '^flat-timing: FAIL func slow: .*skew of clk ([^)]*u_limb5' $(FLAT_FAULT)/func_slow.log
	for copy in 0 1 2 3 4 5; do \
	  grep -E "^clk +u_limb$$copy " $(FLAT_FAULT)/func_slow.rpt | grep -qF " u_limb$$copy/$$(cat $(FLAT_FAULT)/register.txt)/CLK"; \
	done
	@echo "flat-timing failed on the delayed register clock, as it must"


# continuous integration
# Function checks, the partition's flow through placement and the RTL-level
# own checks run side by side; the checks on the placed netlist and the top's
# early sign-off follow.
CI_WORK := build/ci
CI_CORES ?= 6

.PHONY: ci ci-function ci-flow ci-own-rtl ci-own-netlist ci-top-early
ci:
	$(MAKE) --no-print-directory -j3 ci-function ci-flow ci-own-rtl
	$(MAKE) --no-print-directory ci-own-netlist ci-top-early
	@echo "ci: every check passed"

ci-function:
	signoff run signoff/aut_top.toml -j $(CI_CORES) --only lock,design,bench,coverage,mutants --out $(CI_WORK)/aut_top
	signoff run signoff/aut_limb.toml --only lock,design --out $(CI_WORK)/aut_limb
	$(MAKE) --no-print-directory model

ci-flow: aut_limb-check aut_limb-check-fault aut_limb-early aut_limb-timing

ci-own-rtl: reset-xcheck reset-xcheck-fault macro-power-lib slvt-share-fault

ci-own-netlist: scan-shift scan-shift-fault scan-enable-fault slvt-share

# the top is not placed in CI: its early sign-off reads the synthesized netlist,
# with the partitions as black boxes
ci-top-early:
	rm -rf $(CI_WORK)/aut_top_synth
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/aut_top/config.mk \
	  WORK_HOME=$(CURDIR)/$(CI_WORK)/aut_top_synth NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  LIMB_VIEWS=$(CURDIR)/$(CI_WORK)/no_views ADDITIONAL_LIBS= do-yosys-canonicalize do-yosys
	signoff run signoff/aut_top.toml --early $(CI_WORK)/aut_top_synth/results/asap7/aut_top/base/1_2_yosys.v \
	  --out $(CI_WORK)/aut_top_early

# sign-off of every level, from a clean checkout to GDS
# The partition's sign-off and own checks run beside the top's flow, which
# needs only the partition's views. Each branch runs every step and fails at
# its end if any step failed, so make exits 0 only when all passed.
.PHONY: signoff signoff-limb signoff-top-flow signoff-top own-checks own-checks-limb own-checks-top
FINAL_NETLISTS := $(TOP_RESULTS)/6_final.v $(LIMB_RESULTS)/6_final.v
LIMB_VIEW_FILES := $(LIMB_WORK)/views/aut_limb.lef $(foreach corner,slow fast typical,$(LIMB_WORK)/views/aut_limb_$(corner).lib)
SIGNOFF_LIMB_JOBS ?= 2
SIGNOFF_TOP_JOBS ?= $(NUM_CORES)
# --release for a release run
SIGNOFF_FLAGS ?=

own-checks-limb: macro-power-lib
	status=0; \
	$(MAKE) --no-print-directory LEVEL=aut_limb bist-final bist-final-fault || status=1; \
	$(MAKE) --no-print-directory LEVEL=aut_limb NETLIST=$(LIMB_RESULTS)/6_final.v \
	  scan-shift scan-shift-fault scan-enable-fault slvt-share || status=1; \
	exit $$status

own-checks-top: macro-power-lib
	status=0; \
	for target in reset-xcheck reset-xcheck-fault slvt-share-fault flat-timing flat-timing-fault \
	  aut_top-check aut_top-check-fault; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory LEVEL=aut_top bist-final bist-final-fault || status=1; \
	$(MAKE) --no-print-directory LEVEL=aut_top NETLIST='$(FINAL_NETLISTS)' \
	  scan-shift scan-shift-fault scan-enable-fault || status=1; \
	$(MAKE) --no-print-directory LEVEL=aut_top ODB=$(TOP_RESULTS)/6_final.odb slvt-share || status=1; \
	exit $$status

own-checks:
	status=0; \
	$(MAKE) --no-print-directory own-checks-limb || status=1; \
	$(MAKE) --no-print-directory own-checks-top || status=1; \
	exit $$status

# Each part records its status and goes on, so that the top's sign-off,
# which reads the partition's report, still runs after a partition miss.
SIGNOFF_STATUS := build/signoff_status

signoff-limb: macro-power-lib $(LIMB_RESULTS)/6_final.gds $(LIMB_VIEW_FILES)
	mkdir -p $(SIGNOFF_STATUS)
	status=0; \
	$(MAKE) --no-print-directory aut_limb-final || status=1; \
	signoff run signoff/aut_limb.toml --out build/signoff_limb -j $(SIGNOFF_LIMB_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks-limb || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/limb

signoff-top-flow: macro-power-lib $(LIMB_VIEW_FILES)
	mkdir -p $(SIGNOFF_STATUS)
	status=0; \
	$(MAKE) --no-print-directory aut_top-gds aut_top-abstract signoff/aut_top.bumps.toml || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/top_flow

signoff-top: signoff-limb signoff-top-flow
	status=0; \
	signoff run signoff/aut_top.toml --out build/signoff_top -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks-top || status=1; \
	echo $$status > $(SIGNOFF_STATUS)/top

signoff:
	rm -rf $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -j2 signoff-top
	for part in limb top_flow top; do \
	  test -s $(SIGNOFF_STATUS)/$$part || { echo "signoff: no status from $$part"; exit 1; }; \
	  echo "signoff: $$part exited $$(cat $(SIGNOFF_STATUS)/$$part)"; \
	done; \
	! grep -qv '^0$$' $(SIGNOFF_STATUS)/limb $(SIGNOFF_STATUS)/top_flow $(SIGNOFF_STATUS)/top

# the top's own abstract and Liberty, one corner a session
.PHONY: aut_top-abstract
aut_top-abstract: $(TOP_WORK)/views/aut_top.lef $(foreach corner,slow fast typical,$(TOP_WORK)/views/aut_top_$(corner).lib)

$(TOP_WORK)/views/aut_top.sdc: constraints/aut_top.func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP_WORK)/views/aut_top_%.lib: $(TOP_RESULTS)/6_final.gds $(TOP_WORK)/views/aut_top.sdc flow/scripts/views.tcl
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$* \
	  CORNERS=$* VIEW_SDC=$(CURDIR)/$(TOP_WORK)/views/aut_top.sdc VIEW_LIB=$(CURDIR)/$@
	test -s $@

$(TOP_WORK)/views/aut_top.lef: $(TOP_RESULTS)/6_final.gds flow/scripts/abstract_lef.tcl
	mkdir -p $(@D)
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract_lef.tcl RUN_LOG_NAME_STEM=views_lef \
	  VIEW_LEF=$(CURDIR)/$@
	test -s $@

# The bump array's feed points, written by the top's floorplan, stand in
# signoff/ so that the top's configuration reads in a clean checkout.
signoff/aut_top.bumps.toml: $(TOP_RESULTS)/2_floorplan.odb
	cmp -s $(TOP_RESULTS)/aut_top.bumps.toml $@ || cp $(TOP_RESULTS)/aut_top.bumps.toml $@

# further rules, one file a subject
include $(sort $(wildcard mk/*.mk))
