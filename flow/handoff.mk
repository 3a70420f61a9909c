# Hand-off views of the signed-off block for chip integration
#
# The views come from the routed database of the last sign-off run. Run after the release sign-off;
# each session takes HANDOFF_THREADS, and make -j2 runs two at a time.

.PHONY: handoff

HANDOFF_DIR := build/handoff
HANDOFF_THREADS ?= 4
# The sign-off run that judged the database: by default the last one in the table of runs
HANDOFF_RUN ?= $(shell awk -F, '$$1 ~ /^signoff-[0-9]+$$/ {run = $$1} END {print run}' runs/runs.csv)

HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := SS FF
HANDOFF_LIMITS := signoff/eru.limits.toml
HANDOFF_TOP_LAYER := $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(HANDOFF_LIMITS)", "rb"))["routing"]["top_layer"])')
HANDOFF_SUPPLY_LAYER := $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(HANDOFF_LIMITS)", "rb"))["routing"]["top_supply_layer"])')

# OpenROAD extracts the parasitics, as sign-off does: the layout tool's own extraction gives the
# routed nets 8.5% more capacitance and no coupling (tool notes, Steps)
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/eru_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/eru_$(mode).sdc)
HANDOFF_VIEWS := $(HANDOFF_DIR)/eru.gds $(HANDOFF_DIR)/eru.v $(HANDOFF_DIR)/eru.lef $(HANDOFF_DIR)/eru.spef \
    $(HANDOFF_LIBS) $(HANDOFF_SDCS)

$(HANDOFF_DIR)/inputs.stamp: $(BACKEND_DIR)/8_final.odb $(BACKEND_DIR)/8_final.gds FORCE
	@$(STAMP) $@ --set "layout=$(PNR_VERSION)" --set "openroad=$(HANDOFF_OPENROAD_VERSION)" \
	    $(BACKEND_DIR)/8_final.odb $(BACKEND_DIR)/8_final.def $(BACKEND_DIR)/8_final.v $(BACKEND_DIR)/8_final.gds \
	    $(CONSTRAINTS) /opt/signoff/sdc.tcl $(HANDOFF_LIMITS)

$(HANDOFF_DIR)/eru.gds: $(HANDOFF_DIR)/inputs.stamp
	cp $(BACKEND_DIR)/8_final.gds $@

$(HANDOFF_DIR)/eru.v: $(HANDOFF_DIR)/inputs.stamp
	cp $(BACKEND_DIR)/8_final.v $@

$(HANDOFF_DIR)/eru.spef: $(HANDOFF_DIR)/inputs.stamp flow/handoff_spef.tcl
	HANDOFF_DEF=$(BACKEND_DIR)/8_final.def HANDOFF_SPEF=$@ $(HANDOFF_OPENROAD) flow/handoff_spef.tcl \
	    > $(HANDOFF_DIR)/spef.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/spef.log; exit 1; }
	@grep -h '^handoff_spef:' $(HANDOFF_DIR)/spef.log

$(HANDOFF_DIR)/eru.lef: $(HANDOFF_DIR)/inputs.stamp flow/handoff_lef.tcl
	HANDOFF_DB=$(BACKEND_DIR)/8_final.odb HANDOFF_SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER) HANDOFF_OUT=$@ \
	    $(PNR_RUN) -log $(HANDOFF_DIR)/lef.log flow/handoff_lef.tcl > /dev/null 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/lef.log; exit 1; }
	@grep -h '^handoff_lef:' $(HANDOFF_DIR)/lef.log

HANDOFF_VIEW_ENV = LAYOUT_THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(BACKEND_DIR)/8_final.odb HANDOFF_SPEF=$(HANDOFF_DIR)/eru.spef
HANDOFF_VIEW_INPUTS := $(HANDOFF_DIR)/eru.spef flow/stage_handoff.tcl flow/handoff_setup.tcl

# Liberty of the functional mode at each corner, in a session of its own
$(HANDOFF_LIBS): $(HANDOFF_DIR)/eru_%.lib: $(HANDOFF_VIEW_INPUTS)
	$(HANDOFF_VIEW_ENV) CORNER=$* HANDOFF_VIEW=liberty MODE_SDC=constraints/eru_func.sdc HANDOFF_OUT=$@ \
	    $(PNR_RUN) -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/liberty_$*.log flow/stage_handoff.tcl \
	    > /dev/null 2>&1 || { tail -n 20 $(HANDOFF_DIR)/liberty_$*.log; exit 1; }

# Each mode's constraints, written back from the slow corner, where their reference registers are chosen
$(HANDOFF_SDCS): $(HANDOFF_DIR)/eru_%.sdc: $(HANDOFF_VIEW_INPUTS) constraints/eru_%.sdc
	$(HANDOFF_VIEW_ENV) CORNER=SS HANDOFF_VIEW=sdc MODE_SDC=constraints/eru_$*.sdc HANDOFF_OUT=$@ \
	    $(PNR_RUN) -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/sdc_$*.log flow/stage_handoff.tcl \
	    > /dev/null 2>&1 || { tail -n 20 $(HANDOFF_DIR)/sdc_$*.log; exit 1; }

handoff: $(HANDOFF_VIEWS) flow/handoff_manifest.py
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: no sign-off run in runs/runs.csv; give HANDOFF_RUN"; exit 1; }
	@python3 flow/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_RUN) $(BACKEND_DIR)/8_final.def \
	    "parasitics=eru.spef serves SS, TT and FF, since the kit has one extraction rule set" -- \
	    "eru.gds=GDS, merged with the kit's cells and the macros" \
	    "eru.v=netlist without fill, decap and tap cells" \
	    "eru.lef=abstract: pins, supply pins on $(HANDOFF_SUPPLY_LAYER), obstructions on every layer up to it" \
	    "eru.spef=extracted parasitics of every signal net" \
	    $(foreach corner,$(HANDOFF_CORNERS),"eru_$(corner).lib=timing model at $(corner), functional mode, nominal delays") \
	    $(foreach mode,$(HANDOFF_MODES),"eru_$(mode).sdc=constraints of the $(mode) mode, standing alone")
