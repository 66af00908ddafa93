# reports for chip integration, from the final databases
REPORTS := build/reports
REPORT_WORK = $(REPORTS)/work
REPORT_THREADS ?= 4
REPORT_LEVELS := aut_limb aut_top
REPORT_MODES := func shift
REPORT_CORNERS := SS TT FF

.PHONY: reports reports-timing reports-flat reports-bist reports-ir reports-fault

# Every part runs, and the target fails at the end if any of them failed.
reports:
	status=0; \
	for part in reports-timing reports-bist reports-ir; do \
	  $(MAKE) --no-print-directory -k $$part || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "reports: at least one part failed"; fi; \
	exit $$status

# timing of each level, one mode and corner a session
TIMING_REPORTS := $(foreach level,$(REPORT_LEVELS),$(foreach mode,$(REPORT_MODES),\
  $(foreach corner,$(REPORT_CORNERS),$(REPORTS)/$(level)/timing_$(mode)_$(corner).rpt)))
FLAT_COPIES := $(foreach mode,func shift,$(foreach corner,slow fast typical,$(REPORTS)/flat/$(mode)_$(corner).rpt))
REPORT_LIMB_NETLIST = $(LIMB_RESULTS)/6_final.v
REPORT_LIMB_SPEF = $(LIMB_RESULTS)/6_final.spef
REPORT_TOP_NETLIST = $(TOP_RESULTS)/6_final.v
REPORT_TOP_SPEF = $(TOP_RESULTS)/6_final.spef

reports-timing: $(REPORTS)/timing_summary.txt

$(REPORTS)/timing_summary.txt: $(TIMING_REPORTS) $(FLAT_COPIES) scripts/timing_summary.tcl
	rm -f $@
	tclsh scripts/timing_summary.tcl $@.part $(TIMING_REPORTS) $(FLAT_COPIES)
	mv $@.part $@

# kit Liberty of each corner as the platform names it, and the partition's view
KIT_LIBS_SS := WC_NLDM_LIB_FILES
KIT_LIBS_TT := TC_NLDM_LIB_FILES
KIT_LIBS_FF := BC_NLDM_LIB_FILES
LIMB_VIEW_SS := slow
LIMB_VIEW_TT := typical
LIMB_VIEW_FF := fast

# $(1) level, $(2) settings: the platform's file lists as the level's flow sees them
platform_files = MAKEFLAGS= make --no-print-directory -s -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(REPORT_WORK)/platform LIMB_VIEWS=$(LIMB_VIEWS) \
  $(addprefix print-,$(2)) | sed -n 's/^[A-Z_]*: //p' | tr '\n' ' '

report_mode = $(word 1,$(subst _, ,$*))
report_corner = $(word 2,$(subst _, ,$*))
report_limb_view = $(abspath $(LIMB_VIEWS)/aut_limb_$(LIMB_VIEW_$(report_corner)).lib)

# $(1) level, $(2) netlist, $(3) SPEF, $(4) Liberty beside the kit's
define timing_session
	@mkdir -p $(@D) $(REPORT_WORK)
	rm -f $@ $@.part
	lefs="$$($(call platform_files,$(1),TECH_LEF SC_LEF ADDITIONAL_LEFS))"; \
	libs="$$($(call platform_files,$(1),$(KIT_LIBS_$(report_corner))))"; \
	if [ -z "$$lefs" ] || [ -z "$$libs" ]; then \
	  echo "timing-report: FAIL $(1) $(report_mode) $(report_corner): the platform gave no LEF or Liberty"; exit 1; \
	fi; \
	REPORT_LEVEL=$(1) REPORT_MODE=$(report_mode) REPORT_CORNER=$(report_corner) \
	  REPORT_LEFS="$$lefs" REPORT_LIBS="$$libs $(4)" REPORT_NETLIST=$(2) REPORT_SPEF=$(3) \
	  REPORT_SDC=constraints/$(1).$(report_mode).sdc REPORT_PATH=$@.part REPORT_COPIES=$(REPORT_WORK)/$(1)_$* \
	  openroad -threads $(REPORT_THREADS) -no_init -no_splash -exit scripts/timing_report.tcl \
	  > $(REPORT_WORK)/$(1)_$*.log 2>&1 \
	  || { grep '^timing-report:' $(REPORT_WORK)/$(1)_$*.log || tail -5 $(REPORT_WORK)/$(1)_$*.log; exit 1; }
	grep '^timing-report: $(1) $(report_mode) $(report_corner): setup WNS' $(REPORT_WORK)/$(1)_$*.log
	mv $@.part $@
endef

$(REPORTS)/aut_limb/timing_%.rpt: $$(REPORT_LIMB_NETLIST) $$(REPORT_LIMB_SPEF) \
  constraints/aut_limb.$$(report_mode).sdc scripts/timing_report.tcl scripts/timing_common.tcl
	$(call timing_session,aut_limb,$(REPORT_LIMB_NETLIST),$(REPORT_LIMB_SPEF),$(KIT_MACRO_LIB))

# The partitions are read as their Liberty views of the same corner. The
# views are named by absolute path, which no rule of the partition flow
# matches, so that a report never rebuilds the partition.
$(REPORTS)/aut_top/timing_%.rpt: $$(REPORT_TOP_NETLIST) $$(REPORT_TOP_SPEF) $(abspath $(LIMB_VIEWS)/aut_limb.lef) \
  $$(report_limb_view) constraints/aut_top.$$(report_mode).sdc scripts/timing_report.tcl scripts/timing_common.tcl
	$(call timing_session,aut_top,$(REPORT_TOP_NETLIST),$(REPORT_TOP_SPEF),$(report_limb_view) $(KIT_MACRO_LIB))

# Flat timing over both levels is heavy, so it is copied from the last
# make flat-timing, which must be newer than every netlist and SPEF it read.
reports-flat: $(FLAT_COPIES)

$(REPORTS)/flat/%.rpt: FORCE
	test -s $(FLAT_WORK)/$*.rpt || { echo "reports: no $(FLAT_WORK)/$*.rpt, which make flat-timing writes"; exit 1; }
	for input in $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_LIMB_NETLIST) $(FLAT_LIMB_SPEF); do \
	  test $(FLAT_WORK)/$*.rpt -nt $$input \
	    || { echo "reports: $(FLAT_WORK)/$*.rpt is older than $$input, run make flat-timing"; exit 1; }; \
	done
	mkdir -p $(@D)
	cp $(FLAT_WORK)/$*.rpt $@

# memory BIST on each final netlist
BIST_MACROS_aut_limb := 32
BIST_MACROS_aut_top := 192
BIST_CYCLE_LIMIT := 50000

reports-bist: $(foreach level,$(REPORT_LEVELS),$(REPORTS)/$(level)/bist.log)

$(REPORTS)/%/bist.log: FORCE
	rm -f $@
	$(MAKE) --no-print-directory LEVEL=$* bist-final
	log=$(OWN_WORK)/bist_$*/bist.log; \
	summary=$$(grep '^bist_netlist: [0-9]* macros in parallel, [0-9]* cycles, limit [0-9]*$$' $$log) \
	  || { echo "reports: no macro and cycle count in $$log"; exit 1; }; \
	read -r macros cycles limit <<< "$$(echo "$$summary" | tr -cs '0-9' ' ')"; \
	passed=$$(grep -c '^bist_netlist: macro .* passed (' $$log || true); \
	if [ "$$macros" -ne $(BIST_MACROS_$*) ] || [ "$$passed" -ne $(BIST_MACROS_$*) ]; then \
	  echo "reports: $$log tests $$macros macros and passes $$passed, not $(BIST_MACROS_$*)"; exit 1; \
	fi; \
	if [ "$$limit" -ne $(BIST_CYCLE_LIMIT) ] || [ "$$cycles" -gt $(BIST_CYCLE_LIMIT) ]; then \
	  echo "reports: $$log gives $$cycles cycles against $$limit, not within $(BIST_CYCLE_LIMIT)"; exit 1; \
	fi; \
	echo "reports: BIST of $*, $$passed of $$macros macros passed in $$cycles cycles"
	mkdir -p $(@D)
	cp $(OWN_WORK)/bist_$*/bist.log $@

# static IR drop of the virus workload, from each level's sign-off run
IR_REPORTS := $(foreach level,$(REPORT_LEVELS),$(foreach net,VDD VSS,$(REPORTS)/$(level)/ir_$(net).txt))
SIGNOFF_RUN_aut_limb := build/signoff_limb
SIGNOFF_RUN_aut_top := build/signoff_top

reports-ir: $(IR_REPORTS)

$(REPORTS)/aut_limb/ir_%.txt: $(SIGNOFF_RUN_aut_limb)/report.json $(SIGNOFF_RUN_aut_limb)/ir/%.log \
  $(SIGNOFF_RUN_aut_limb)/ir/%.voltage.csv scripts/ir_report.py
	mkdir -p $(@D)
	rm -f $@
	python3 scripts/ir_report.py $(SIGNOFF_RUN_aut_limb) $* $(SUPPLY_VOLTS) $@.part
	mv $@.part $@

$(REPORTS)/aut_top/ir_%.txt: $(SIGNOFF_RUN_aut_top)/report.json $(SIGNOFF_RUN_aut_top)/ir/%.log \
  $(SIGNOFF_RUN_aut_top)/ir/%.voltage.csv scripts/ir_report.py
	mkdir -p $(@D)
	rm -f $@
	python3 scripts/ir_report.py $(SIGNOFF_RUN_aut_top) $* $(SUPPLY_VOLTS) $@.part
	mv $@.part $@

# The timing session must fail on a copy of the partition's SPEF without the
# net of bist_addr[0], and name that port.
REPORT_FAULT = $(REPORT_WORK)/fault

reports-fault:
	mkdir -p $(REPORT_FAULT)
	start=$$(grep -B2 -n '^\*P bist_addr\[0\] I$$' $(REPORT_LIMB_SPEF) | sed -n 's/^\([0-9]*\)-\*D_NET .*/\1/p'); \
	test -n "$$start" || { echo "reports-fault: no net of bist_addr[0] in $(REPORT_LIMB_SPEF)"; exit 1; }; \
	awk -v start=$$start 'NR == start {skip = 1} !skip {print} skip && /^\*END/ {skip = 0}' \
	  $(REPORT_LIMB_SPEF) > $(REPORT_FAULT)/aut_limb.spef
	! $(MAKE) --no-print-directory REPORTS=$(REPORT_FAULT) REPORT_LIMB_SPEF=$(REPORT_FAULT)/aut_limb.spef \
	  $(REPORT_FAULT)/aut_limb/timing_func_SS.rpt
	grep -q '^timing-report: FAIL aut_limb func SS: 1 drivers with loads have no parasitics, first bist_addr\[0\]$$' \
	  $(REPORT_FAULT)/work/aut_limb_func_SS.log
	test ! -e $(REPORT_FAULT)/aut_limb/timing_func_SS.rpt
	rm $(REPORT_FAULT)/aut_limb.spef
	@echo "the timing report failed on the SPEF without bist_addr[0], as it must"
