# hand-off set of both levels, from the final databases
HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)-work
HANDOFF_LIMB_RUN ?=
HANDOFF_TOP_RUN ?=
HANDOFF_SESSIONS := $(foreach level,aut_limb aut_top,$(foreach mode,func shift,$(level)-$(mode)))
HANDOFF_SETTINGS = HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) FLOW_HOME=$(FLOW_HOME)

aut_limb_HANDOFF_RESULTS := $(LIMB_RESULTS)
aut_limb_HANDOFF_VIEWS := $(LIMB_WORK)/views
aut_top_HANDOFF_RESULTS := $(TOP_RESULTS)
aut_top_HANDOFF_VIEWS := $(TOP_WORK)/views

.PHONY: handoff handoff-runs handoff-files handoff-check handoff-check-fault handoff-manifest
.PHONY: $(addprefix handoff-copy-,aut_limb aut_top) $(addprefix handoff-sdc-,$(HANDOFF_SESSIONS))
.PHONY: $(addprefix handoff-check-,$(HANDOFF_SESSIONS))

handoff: handoff-runs $(LIMB_RESULTS)/6_final.gds aut_limb-views aut_top-gds aut_top-abstract
	$(MAKE) --no-print-directory handoff-files
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory handoff-check-fault
	$(MAKE) --no-print-directory handoff-manifest

# The manifest names the run of each level, which no file records.
handoff-runs:
	@test -n "$(HANDOFF_LIMB_RUN)" -a -n "$(HANDOFF_TOP_RUN)" || \
	  { echo "handoff: name the runs, for example HANDOFF_LIMB_RUN=limb-eco-2 HANDOFF_TOP_RUN=top-eco-1"; exit 1; }

# copies and SDC, from the files that the flow has already built
handoff-files: $(addprefix handoff-copy-,aut_limb aut_top) $(addprefix handoff-sdc-,$(HANDOFF_SESSIONS))

$(addprefix handoff-copy-,aut_limb aut_top): handoff-copy-%:
	for source in $($*_HANDOFF_RESULTS)/6_final.gds $($*_HANDOFF_RESULTS)/6_final.v $($*_HANDOFF_RESULTS)/6_final.spef \
	  $($*_HANDOFF_VIEWS)/$*.lef $(foreach corner,slow fast typical,$($*_HANDOFF_VIEWS)/$*_$(corner).lib); do \
	  test -s $$source || { echo "handoff: no $$source"; exit 1; }; \
	done
	mkdir -p $(HANDOFF)/$*
	cp $($*_HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/$*/$*.gds
	cp $($*_HANDOFF_RESULTS)/6_final.v $(HANDOFF)/$*/$*.v
	cp $($*_HANDOFF_RESULTS)/6_final.spef $(HANDOFF)/$*/$*.spef
	cp $($*_HANDOFF_VIEWS)/$*.lef $(foreach corner,slow fast typical,$($*_HANDOFF_VIEWS)/$*_$(corner).lib) $(HANDOFF)/$*/

# one mode a session, on the final database
$(addprefix handoff-sdc-,$(HANDOFF_SESSIONS)): handoff-sdc-%:
	$(HANDOFF_SETTINGS) HANDOFF_RESULTS=$($(firstword $(subst -, ,$*))_HANDOFF_RESULTS) \
	  scripts/handoff.sh sdc $(subst -, ,$*)

# each level's set alone in sta, against the project's SDC on the database
handoff-check: $(addprefix handoff-check-,$(HANDOFF_SESSIONS))

$(addprefix handoff-check-,$(HANDOFF_SESSIONS)): handoff-check-%:
	$(HANDOFF_SETTINGS) scripts/handoff.sh check $(subst -, ,$*)

handoff-manifest: handoff-runs
	$(HANDOFF_SETTINGS) HANDOFF_LIMB_RUN='$(HANDOFF_LIMB_RUN)' HANDOFF_TOP_RUN='$(HANDOFF_TOP_RUN)' \
	  HANDOFF_LIMB_DATABASE=$(LIMB_RESULTS)/6_final.odb HANDOFF_TOP_DATABASE=$(TOP_RESULTS)/6_final.odb \
	  scripts/handoff_manifest.sh

# The check must fail on the project's own SDC, which sources the sign-off
# clock-arrival script, and on the partition's hand-off SDC with its port
# delays counted from the ideal clock edge.
HANDOFF_FAULT := $(HANDOFF_WORK)/fault

handoff-check-fault:
	rm -rf $(HANDOFF_FAULT)
	mkdir -p $(HANDOFF_FAULT)
	cp constraints/aut_limb.func.sdc $(HANDOFF_FAULT)/aut_limb_func.sdc
	! $(HANDOFF_SETTINGS) HANDOFF_CHECK_ROOT=$(HANDOFF_FAULT) HANDOFF_CHECK_SDC=$(HANDOFF_FAULT)/aut_limb_func.sdc \
	  HANDOFF_CHECK_NAME=fault_source scripts/handoff.sh check aut_limb func | tee $(HANDOFF_FAULT)/source.log
	grep -q '^handoff-check: FAIL aut_limb func: aut_limb_func.sdc reads outside .*/opt/signoff/sdc.tcl' $(HANDOFF_FAULT)/source.log
	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(HANDOFF)/aut_limb/aut_limb_func.sdc > $(HANDOFF_FAULT)/ideal.sdc
	! $(HANDOFF_SETTINGS) HANDOFF_CHECK_ROOT=$(HANDOFF_FAULT) HANDOFF_CHECK_SDC=$(HANDOFF_FAULT)/ideal.sdc \
	  HANDOFF_CHECK_NAME=fault_ideal scripts/handoff.sh check aut_limb func | tee $(HANDOFF_FAULT)/ideal.log
	grep -q '^handoff-check: FAIL aut_limb func: .*slack at .* differs by' $(HANDOFF_FAULT)/ideal.log
	@echo "handoff-check failed on the sourced sign-off script and on the ideal port delays, as it must"
