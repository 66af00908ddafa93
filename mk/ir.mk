# static drop of a sign-off run, split along its worst paths
SIGNOFF_DIR ?= build/signoff_top
IR_SPLIT_WORK := build/ir_split
IR_SPLIT_RUN = $(or $(RUN),$(notdir $(SIGNOFF_DIR)))

.PHONY: ir-split ir-split-fault ir-maps-run
ir-split: $(IR_SPLIT_WORK)/VDD.txt $(IR_SPLIT_WORK)/VSS.txt
.PRECIOUS: $(IR_SPLIT_WORK)/%.spice

# The networks are written again when SIGNOFF_DIR names another run.
$(IR_SPLIT_WORK)/source: FORCE
	@mkdir -p $(@D)
	@echo '$(abspath $(SIGNOFF_DIR))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(IR_SPLIT_WORK)/%.spice: $(IR_SPLIT_WORK)/source $(SIGNOFF_DIR)/ir/%.tcl $(SIGNOFF_DIR)/layout/final.odb scripts/ir_split.tcl
	rm -f $@ $@.units
	IR_NET=$* IR_DIR=$(SIGNOFF_DIR)/ir IR_SPICE=$@ \
	  openroad -no_init -no_splash -threads 4 -exit scripts/ir_split.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	test -s $@ -a -s $@.units

$(IR_SPLIT_WORK)/%.txt: $(IR_SPLIT_WORK)/%.spice $(SIGNOFF_DIR)/ir/%.current.csv $(SIGNOFF_DIR)/ir/%.voltage.csv \
  $(SIGNOFF_DIR)/ir/%.log scripts/ir_split.py FORCE
	python3 scripts/ir_split.py $(SIGNOFF_DIR)/ir $* $< $(IR_SPLIT_RUN) $@

# The split must fail on a current file with one line that does not parse,
# and on a network without its feed points.
IR_SPLIT_FAULT := $(IR_SPLIT_WORK)/fault

ir-split-fault: $(IR_SPLIT_WORK)/VDD.spice
	rm -rf $(IR_SPLIT_FAULT)
	mkdir -p $(IR_SPLIT_FAULT)/ir
	for suffix in .voltage.csv .log .tcl; do ln -s $(abspath $(SIGNOFF_DIR))/ir/VDD$$suffix $(IR_SPLIT_FAULT)/ir/; done
	sed '1000s/,[^,]*$$/,4.1e-O6/' $(SIGNOFF_DIR)/ir/VDD.current.csv > $(IR_SPLIT_FAULT)/ir/VDD.current.csv
	! python3 scripts/ir_split.py $(IR_SPLIT_FAULT)/ir VDD $< fault $(IR_SPLIT_FAULT)/VDD.txt | tee $(IR_SPLIT_FAULT)/malformed.log
	grep -q '^ir-split: FAIL, .*/VDD.current.csv:1000: cannot parse' $(IR_SPLIT_FAULT)/malformed.log
	grep -v '^V' $< > $(IR_SPLIT_FAULT)/VDD.spice
	cp $<.units $(IR_SPLIT_FAULT)/VDD.spice.units
	! python3 scripts/ir_split.py $(SIGNOFF_DIR)/ir VDD $(IR_SPLIT_FAULT)/VDD.spice fault $(IR_SPLIT_FAULT)/VDD.txt \
	  | tee $(IR_SPLIT_FAULT)/unfed.log
	grep -q '^ir-split: FAIL, no feed points in ' $(IR_SPLIT_FAULT)/unfed.log
	@echo "ir-split failed on the malformed current and on the network without feed points, as it must"

# IR maps of one sign-off run, named by RUN, one scale for both levels
# (IR_MAP_FULL_SCALE_MV holds the colour scale between runs)
SUPPLY_VOLTS ?= 0.7
IR_MAPS_DIR ?= runs
IR_MAP_LEVEL = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' \
  $(SIGNOFF_DIR)/report.json 2>/dev/null)
IR_MAP_BLOCKS_aut_top := --blocks 'u_limb[0-9]+'

ir-maps-run:
	test -n '$(RUN)' || { echo "ir-maps-run: name the run, RUN=<run name>"; exit 1; }
	test -n '$(IR_MAP_LEVEL)' || { echo "ir-maps-run: no design name in $(SIGNOFF_DIR)/report.json"; exit 1; }
	mkdir -p $(IR_MAPS_DIR)
	for net in VDD VSS; do \
	  python3 scripts/ir_map.py $(SIGNOFF_DIR)/ir/$$net.voltage.csv \
	    $(IR_MAPS_DIR)/$(RUN)_ir_$$(echo $$net | tr A-Z a-z).png \
	    --net $$net --supply $(SUPPLY_VOLTS) --run '$(RUN)' --level $(IR_MAP_LEVEL) $(IR_MAP_BLOCKS_$(IR_MAP_LEVEL)) \
	    $(if $(IR_MAP_FULL_SCALE_MV),--full-scale-mv $(IR_MAP_FULL_SCALE_MV)); \
	done
