# Release 1.2's quiesce ECO: the patched copy of the RTL and bench, its synthesis and equivalence
#
# rtl/ and tb/ stay release 1.1's. The patches in eco/ are applied to a copy under build/eco/src,
# which the ECO's sign-off configuration names as its design.

.PHONY: eco-source eco-synth eco-equivalence

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_DESIGN := $(ECO_DIR)/design.json

eco-source: $(ECO_DESIGN)

$(ECO_DIR)/source.stamp: FORCE
	@mkdir -p $(ECO_DIR)
	@$(STAMP) $@ $(DESIGN) $(RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES) scripts/eco_design.py

$(ECO_DESIGN): $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(DESIGN) $(ECO_SRC) $@

# Synthesis of the patched RTL, with the settings of release 1.1's
ECO_SYNTH_DIR := $(ECO_DIR)/synth

eco-synth: $(ECO_SYNTH_DIR)/eru.v

$(ECO_SYNTH_DIR)/inputs.stamp: $(ECO_DESIGN) FORCE
	@mkdir -p $(ECO_SYNTH_DIR)
	@$(STAMP) $@ --set "tool=$(SYNTH_VERSION)" --set "sdc=$(SYNTH_SDC)" \
	    $(ECO_DESIGN) $(ECO_SRC)/rtl/*.sv $(CONSTRAINTS) /opt/signoff/sdc.tcl $(SYNTH_TOOL_FILES)

$(ECO_SYNTH_DIR)/synth.done: $(ECO_SYNTH_DIR)/inputs.stamp
	python3 scripts/design_files.py $(ECO_DESIGN) > $(ECO_SYNTH_DIR)/files.f
	rm -rf $(ECO_SYNTH_DIR)/run
	$(SYNTH_RUN) files=$(ECO_SYNTH_DIR)/files.f out=$(ECO_SYNTH_DIR)/run sdc=$(SYNTH_SDC) \
	    > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack) ' $(ECO_SYNTH_DIR)/synth.log
	rm -rf $(ECO_SYNTH_DIR)/stages
	mv $(ECO_SYNTH_DIR)/run/stages $(ECO_SYNTH_DIR)/stages
	cmp -s $(ECO_SYNTH_DIR)/run/eru.v $(ECO_SYNTH_DIR)/eru.v || cp $(ECO_SYNTH_DIR)/run/eru.v $(ECO_SYNTH_DIR)/eru.v
	touch $@

$(ECO_SYNTH_DIR)/eru.v: $(ECO_SYNTH_DIR)/synth.done
	@test -f $@

# Equivalence of the patched netlist with the patched RTL
ECO_EQ_DIR := $(ECO_DIR)/equivalence

eco-equivalence: $(ECO_EQ_DIR)/passed

$(ECO_EQ_DIR)/passed: $(ECO_SYNTH_DIR)/eru.v $(EQ_TOOL_FILES)
	rm -f $@
	$(EQ_RUN) $(ECO_SYNTH_DIR)/eru.v $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/files.f $(ECO_EQ_DIR)/run
	touch $@

# The changed registers' cones from the patched netlist, for the layout's ECO stage
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_CONES := $(ECO_PATCH_DIR)/cones.tcl

$(ECO_CONES): $(SYNTH_DIR)/eru.v $(ECO_SYNTH_DIR)/eru.v eco/changed_registers.txt scripts/eco_cones.py
	@mkdir -p $(ECO_PATCH_DIR)
	python3 scripts/eco_cones.py cones $(SYNTH_DIR)/eru.v $(ECO_SYNTH_DIR)/eru.v eco/changed_registers.txt \
	    $@ $(ECO_PATCH_DIR)/cones.rpt

# The protocol models with quiesce, on a patched copy of model/
-include eco/model.mk

# Layout stages of the ECO on release 1.1's routed database
-include eco/eco_place.mk
-include eco/eco_route.mk

# The project's own scripts on the ECO layout, each writing under build/eco/ (make signoff runs them)
ECO_ROUTE_DIR := $(ECO_DIR)/route
ECO_OWN_VARIABLES = TESTS_DIR=$(ECO_DIR)/tests CHECK_DIR=$(ECO_DIR)/check GROUP_SKEW_LOG_DIR=$(ECO_ROUTE_DIR) \
    GROUP_SKEW_DB=$(ECO_ROUTE_DIR)/9_final.odb FINAL_DB=$(ECO_ROUTE_DIR)/9_final.odb \
    FINAL_CHAINS=$(ECO_ROUTE_DIR)/scan_chains.rpt FOUR_STATE_DESIGN=$(ECO_DESIGN) \
    FOUR_STATE_NETLIST=$(ECO_SYNTH_DIR)/eru.v IR_SHIFT_DB=$(ECO_ROUTE_DIR)/9_final.odb \
    IR_SHIFT_SPEF=$(ECO_ROUTE_DIR)/9_final.spef IR_SHIFT_DEF=$(ECO_ROUTE_DIR)/9_final.def

# The frozen check's exceptions from the stages' change logs, compared with signoff/eru_eco_frozen.toml
ECO_CHANGE_LOGS := $(ECO_ROUTE_DIR)/eco_changes.rpt $(ECO_ROUTE_DIR)/eco_route_changes.rpt

$(ECO_ROUTE_DIR)/eru_eco_frozen.toml: $(ECO_ROUTE_DIR)/9_final.odb scripts/eco_except.py
	python3 scripts/eco_except.py $@ $(ECO_CHANGE_LOGS)

# Map of the ECO's cells on the die for the specification, written from the change logs
.PHONY: eco-picture
eco-picture: doc/eco_cells.png

doc/eco_cells.png: $(ECO_ROUTE_DIR)/9_final.odb scripts/eco_picture.py
	python3 scripts/eco_picture.py $(ECO_ROUTE_DIR)/eco_changes.rpt $(ECO_ROUTE_DIR)/eco_route_changes.rpt \
	    $(LAYOUT_DIR)/macros.rpt $(ECO_DIR)/scan_plan.rpt 222.318 138.24 $@
