# Hand-off views of the signed-off block for chip integration, and the checks of the abstract
#
# The views come from the routed database of the last sign-off run. Run both targets after the
# release sign-off; each session takes HANDOFF_THREADS, and make -j2 runs two at a time.

.PHONY: handoff handoff-check handoff-check-model handoff-check-model-negative handoff-check-model-driven \
    handoff-check-abstract handoff-check-abstract-negative handoff-check-pins handoff-check-pins-negative \
    handoff-check-sdc handoff-check-sdc-negative handoff-check-grades-negative

HANDOFF_DIR ?= $(GRADE_BUILD)/handoff
# The final layout, as a path without its extension: the grade's own routed layout. Release 1.2's views are
# written by its own commit's make: make release-1.2-run RELEASE_GOALS="handoff handoff-check HANDOFF_RUN=..."
HANDOFF_LAYOUT ?= $(BACKEND_DIR)/8_final
HANDOFF_THREADS ?= 4
# The sign-off run that judged the database: by default the grade's last one in the table of runs
HANDOFF_RUN ?= $(shell awk -F, '$$1 ~ /^signoff$(if $(GRADE_SUFFIX),-fast)-[0-9]+$$/ {run = $$1} END {print run}' runs/runs.csv)

HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := SS FF

# Speed grades of the views. The 1.09375 GHz layout is release 1.3, one layout signed off under both grades'
# limits, so it gets a timing model and functional constraints at each grade's period. A grade's views carry
# its suffix in constraints/ (eru_SS.lib and eru_func.sdc at 937.5 MHz, eru_SS_fast.lib and eru_func_fast.sdc
# at 1.09375 GHz); the shift and capture constraints, the GDS, abstract, netlist and parasitics serve both.
HANDOFF_GRADES := $(if $(filter 1094,$(GRADE)),1094 937,937)
handoff_suffix = $(if $(filter 1094,$(1)),_fast)
handoff_grade_label = $(if $(filter 1094,$(1)),1.09375 GHz,937.5 MHz)
# $(call handoff_corner,NAME), $(call handoff_name_suffix,NAME): SS and _fast of SS_fast
handoff_corner = $(firstword $(subst _, ,$(1)))
handoff_name_suffix = $(patsubst $(call handoff_corner,$(1))%,%,$(1))
HANDOFF_MODELS := $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(corner)$(call handoff_suffix,$(grade))))
HANDOFF_FUNCS := $(foreach grade,$(HANDOFF_GRADES),func$(call handoff_suffix,$(grade)))

HANDOFF_LIMITS := signoff/eru$(GRADE_SUFFIX).limits.toml
HANDOFF_TOP_LAYER := $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(HANDOFF_LIMITS)", "rb"))["routing"]["top_layer"])')
HANDOFF_SUPPLY_LAYER := $(shell python3 -c 'import tomllib; print(tomllib.load(open("$(HANDOFF_LIMITS)", "rb"))["routing"]["top_supply_layer"])')

# OpenROAD extracts the parasitics, as sign-off does: the layout tool's own extraction gives the
# routed nets 8.5% more capacitance (tool notes, Hand-off views)
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)

HANDOFF_LIBS := $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_DIR)/eru_$(model).lib)
HANDOFF_SDC_NAMES := $(HANDOFF_FUNCS) $(filter-out func,$(HANDOFF_MODES))
HANDOFF_SDCS := $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF_DIR)/eru_$(name).sdc)
HANDOFF_VIEWS := $(HANDOFF_DIR)/eru.gds $(HANDOFF_DIR)/eru.v $(HANDOFF_DIR)/eru.lef $(HANDOFF_DIR)/eru.spef \
    $(HANDOFF_LIBS) $(HANDOFF_SDCS)

$(HANDOFF_DIR)/inputs.stamp: $(HANDOFF_LAYOUT).odb $(HANDOFF_LAYOUT).gds FORCE
	@$(STAMP) $@ --set "layout=$(PNR_VERSION)" --set "openroad=$(HANDOFF_OPENROAD_VERSION)" \
	    $(HANDOFF_LAYOUT).odb $(HANDOFF_LAYOUT).def $(HANDOFF_LAYOUT).v $(HANDOFF_LAYOUT).gds \
	    $(CONSTRAINTS) /opt/signoff/sdc.tcl $(HANDOFF_LIMITS)

$(HANDOFF_DIR)/eru.gds: $(HANDOFF_DIR)/inputs.stamp
	cp $(HANDOFF_LAYOUT).gds $@

$(HANDOFF_DIR)/eru.v: $(HANDOFF_DIR)/inputs.stamp
	cp $(HANDOFF_LAYOUT).v $@

$(HANDOFF_DIR)/eru.spef: $(HANDOFF_DIR)/inputs.stamp flow/handoff_spef.tcl
	HANDOFF_DEF=$(HANDOFF_LAYOUT).def HANDOFF_SPEF=$@ $(HANDOFF_OPENROAD) flow/handoff_spef.tcl \
	    > $(HANDOFF_DIR)/spef.log 2>&1 || { tail -n 20 $(HANDOFF_DIR)/spef.log; exit 1; }
	@grep -h '^handoff_spef:' $(HANDOFF_DIR)/spef.log

$(HANDOFF_DIR)/eru.lef: $(HANDOFF_DIR)/inputs.stamp flow/handoff_lef.tcl
	HANDOFF_DB=$(HANDOFF_LAYOUT).odb HANDOFF_SUPPLY_LAYER=$(HANDOFF_SUPPLY_LAYER) HANDOFF_OUT=$@ \
	    $(PNR_RUN) -log $(HANDOFF_DIR)/lef.log flow/handoff_lef.tcl > /dev/null 2>&1 \
	    || { tail -n 20 $(HANDOFF_DIR)/lef.log; exit 1; }
	@grep -h '^handoff_lef:' $(HANDOFF_DIR)/lef.log

HANDOFF_VIEW_ENV = LAYOUT_THREADS=$(HANDOFF_THREADS) HANDOFF_DB=$(HANDOFF_LAYOUT).odb HANDOFF_SPEF=$(HANDOFF_DIR)/eru.spef \
    HANDOFF_DELAYS=$(PNR_SIGNOFF_DELAYS)
HANDOFF_VIEW_INPUTS := $(HANDOFF_DIR)/eru.spef flow/stage_handoff.tcl flow/handoff_setup.tcl $(PNR_SIGNOFF_DELAYS)

# Liberty of the functional mode at each corner and grade, in a session of its own
$(HANDOFF_LIBS): $(HANDOFF_DIR)/eru_%.lib: $(HANDOFF_VIEW_INPUTS)
	$(HANDOFF_VIEW_ENV) CORNER=$(call handoff_corner,$*) HANDOFF_VIEW=liberty \
	    MODE_SDC=constraints/eru_func$(call handoff_name_suffix,$*).sdc HANDOFF_OUT=$@ \
	    $(PNR_RUN) -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/liberty_$*.log flow/stage_handoff.tcl \
	    > /dev/null 2>&1 || { tail -n 20 $(HANDOFF_DIR)/liberty_$*.log; exit 1; }

# Each mode's constraints (the functional mode's at each grade), written back from the slow corner, where
# their reference registers are chosen
$(HANDOFF_SDCS): $(HANDOFF_DIR)/eru_%.sdc: $(HANDOFF_VIEW_INPUTS) constraints/eru_%.sdc
	$(HANDOFF_VIEW_ENV) CORNER=SS HANDOFF_VIEW=sdc MODE_SDC=constraints/eru_$*.sdc HANDOFF_OUT=$@ \
	    $(PNR_RUN) -threads $(HANDOFF_THREADS) -log $(HANDOFF_DIR)/sdc_$*.log flow/stage_handoff.tcl \
	    > /dev/null 2>&1 || { tail -n 20 $(HANDOFF_DIR)/sdc_$*.log; exit 1; }

# $(call handoff_lib_text,MODEL), $(call handoff_sdc_text,NAME): the manifest's line of each
handoff_lib_text = timing model at $(call handoff_corner,$(1)), functional mode at \
    $(call handoff_grade_label,$(if $(call handoff_name_suffix,$(1)),1094,937)), nominal delays
handoff_sdc_text = constraints of the $(call handoff_corner,$(1)) mode$(if $(filter func%,$(1)), at \
    $(call handoff_grade_label,$(if $(call handoff_name_suffix,$(1)),1094,937))), standing alone

handoff: $(HANDOFF_VIEWS) flow/handoff_manifest.py
	@test -n "$(HANDOFF_RUN)" || { echo "handoff: no sign-off run in runs/runs.csv; give HANDOFF_RUN"; exit 1; }
	@python3 flow/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_RUN) $(HANDOFF_LAYOUT).def \
	    "parasitics=eru.spef serves SS, TT and FF, since the kit has one extraction rule set" \
	    "grades=$(if $(filter 1094,$(GRADE)),1.09375 GHz and 937.5 MHz from one layout and one GDS,937.5 MHz)" -- \
	    "eru.gds=GDS, merged with the kit's cells and the macros" \
	    "eru.v=netlist without fill, decap and tap cells" \
	    "eru.lef=abstract: pins, supply pins on $(HANDOFF_SUPPLY_LAYER), obstructions on every layer up to it" \
	    "eru.spef=extracted parasitics of every signal net" \
	    $(foreach model,$(HANDOFF_MODELS),"eru_$(model).lib=$(call handoff_lib_text,$(model))") \
	    $(foreach name,$(HANDOFF_SDC_NAMES),"eru_$(name).sdc=$(call handoff_sdc_text,$(name))")

# Checks of the abstract against the block. OpenSTA times both sides, with the kit's clock gates
# as sign-off reads them, since the layout tool's delays differ from sign-off's (tool notes,
# Hand-off views).
HANDOFF_CHECK_DIR ?= $(GRADE_BUILD)/handoff_check
HANDOFF_STA = sta -no_splash -threads $(HANDOFF_THREADS) -exit
# Half the hold uncertainty, the margin that the parent keeps against such errors
HANDOFF_TOLERANCE_PS := 5
# The transition that stands in for the parent's drivers in the model check
HANDOFF_TRANSITION_PS := 30
HANDOFF_SIGNOFF ?= $(GRADE_BUILD)/signoff_full

HANDOFF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
HANDOFF_KIT_DIR := $(HANDOFF_CHECK_DIR)/kit
HANDOFF_SEQ_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(foreach vt,LVT SLVT,$(HANDOFF_KIT_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
# $(call handoff_liberty,CORNER): the kit at one corner for OpenSTA
handoff_liberty = $(foreach vt,LVT SLVT,$(HANDOFF_KIT_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(foreach group,INVBUF_$(vt)_$(1)_nldm_220122 SIMPLE_$(vt)_$(1)_nldm_211120 AO_$(vt)_$(1)_nldm_211120 \
    OA_$(vt)_$(1)_nldm_211120,$(HANDOFF_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)) \
    $(foreach master,fakeram_256x64 fakeram7_256x34 fakeram7_256x32,$(HANDOFF_LIB_DIR)/$(master).lib)

$(HANDOFF_SEQ_LIBS): tests/handoff/clock_gate_liberty.py
	mkdir -p $(HANDOFF_KIT_DIR)
	python3 tests/handoff/clock_gate_liberty.py $(HANDOFF_LIB_DIR)/$(notdir $@) $@

# Timing model: the block and the model in a wrapper, each port's worst setup and hold slack under
# the functional budgets and loads. The model is written without the ports' driving cell, so both
# sides take one input transition in its place. HANDOFF_MODEL_DRIVE=cell keeps the BUFx2 instead.
HANDOFF_MODEL_DRIVE ?= $(HANDOFF_TRANSITION_PS)
HANDOFF_MODEL_DIR = $(HANDOFF_CHECK_DIR)/model_$(if $(filter cell,$(HANDOFF_MODEL_DRIVE)),driven,ideal)
HANDOFF_PORT_SCRIPTS := tests/handoff/port_slacks.tcl tests/handoff/port_model.py

# Each model is judged under its own grade's functional constraints: SS against eru_func.sdc, SS_fast
# against eru_func_fast.sdc.
$(HANDOFF_MODEL_DIR)/%/block.tsv: $(foreach func,$(HANDOFF_FUNCS),$(HANDOFF_DIR)/eru_$(func).sdc) \
    $(HANDOFF_DIR)/eru.v $(HANDOFF_DIR)/eru.spef $(HANDOFF_SEQ_LIBS) $(HANDOFF_PORT_SCRIPTS)
	mkdir -p $(@D)
	python3 tests/handoff/port_model.py block $(HANDOFF_DIR)/eru_func$(call handoff_name_suffix,$*).sdc $(@D)/block.sdc \
	    $(HANDOFF_MODEL_DRIVE)
	PORTS_LIBERTY="$(call handoff_liberty,$(call handoff_corner,$*))" PORTS_NETLIST=$(HANDOFF_DIR)/eru.v PORTS_TOP=eru \
	    PORTS_SPEF=$(HANDOFF_DIR)/eru.spef PORTS_SDC=$(@D)/block.sdc PORTS_OUT=$@ PORTS_REFERENCES=$(@D)/references.tsv \
	    $(HANDOFF_STA) tests/handoff/port_slacks.tcl > $(@D)/block.log 2>&1 || { tail -n 20 $(@D)/block.log; exit 1; }
	@grep -h '^port_slacks:' $(@D)/block.log

# $(call handoff_model_ports,DIR,CORNER,LIBERTY): the model's port slacks in its wrapper
define handoff_model_ports
	python3 tests/handoff/port_model.py wrapper $(HANDOFF_DIR)/eru.v $(1)/block.sdc $(1)/references.tsv \
	    $(1)/wrapper.v $(1)/wrapper.sdc
	PORTS_LIBERTY="$(HANDOFF_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(2)_nldm_220122.lib.gz $(3)" PORTS_NETLIST=$(1)/wrapper.v \
	    PORTS_TOP=eru_wrapper PORTS_SPEF= PORTS_SDC=$(1)/wrapper.sdc PORTS_OUT=$(1)/model.tsv PORTS_REFERENCES= \
	    $(HANDOFF_STA) tests/handoff/port_slacks.tcl > $(1)/model.log 2>&1 || { tail -n 20 $(1)/model.log; exit 1; }
endef

$(HANDOFF_MODEL_DIR)/%/model.tsv: $(HANDOFF_MODEL_DIR)/%/block.tsv $(HANDOFF_DIR)/eru_%.lib
	$(call handoff_model_ports,$(@D),$(call handoff_corner,$*),$(HANDOFF_DIR)/eru_$*.lib)

# Kept between runs: the block's side takes two minutes a corner
.SECONDARY: $(foreach side,ideal driven,$(foreach model,$(HANDOFF_MODELS),$(foreach table,block model,\
    $(HANDOFF_CHECK_DIR)/model_$(side)/$(model)/$(table).tsv)))

handoff-check-model: $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_MODEL_DIR)/$(model)/model.tsv)
	@failed=0; for corner in $(HANDOFF_MODELS); do \
	    python3 tests/handoff/port_model.py compare $(HANDOFF_MODEL_DIR)/$$corner/block.tsv \
	        $(HANDOFF_MODEL_DIR)/$$corner/model.tsv $(HANDOFF_TOLERANCE_PS) $$corner > $(HANDOFF_MODEL_DIR)/$$corner/compare.log; \
	    status=$$?; grep -v ' ports, largest' $(HANDOFF_MODEL_DIR)/$$corner/compare.log; \
	    test $$status -eq 0 || failed=1; \
	done; test $$failed -eq 0

# The same with the BUFx2 driving cell, reported and not judged: a parent driver sees the block's
# port wire as a lumped load in the model, without its resistance
handoff-check-model-driven:
	-@$(MAKE) --no-print-directory handoff-check-model HANDOFF_MODEL_DRIVE=cell

# host_valid's setup and tx_valid's clock-to-output 20 ps longer must each be caught, in the layout's own
# grade's model at SS
HANDOFF_OWN_SS := SS$(GRADE_SUFFIX)

handoff-check-model-negative: $(HANDOFF_MODEL_DIR)/$(HANDOFF_OWN_SS)/block.tsv $(HANDOFF_DIR)/eru_$(HANDOFF_OWN_SS).lib \
    tests/cases/handoff_damage.py
	rm -rf $(HANDOFF_MODEL_DIR)/damaged
	mkdir -p $(HANDOFF_MODEL_DIR)/damaged
	cp $(addprefix $(HANDOFF_MODEL_DIR)/$(HANDOFF_OWN_SS)/,block.sdc block.tsv references.tsv) $(HANDOFF_MODEL_DIR)/damaged/
	python3 tests/cases/handoff_damage.py liberty $(HANDOFF_DIR)/eru_$(HANDOFF_OWN_SS).lib $(HANDOFF_MODEL_DIR)/damaged/eru_SS.lib
	$(call handoff_model_ports,$(HANDOFF_MODEL_DIR)/damaged,SS,$(HANDOFF_MODEL_DIR)/damaged/eru_SS.lib)
	if python3 tests/handoff/port_model.py compare $(HANDOFF_MODEL_DIR)/damaged/block.tsv \
	    $(HANDOFF_MODEL_DIR)/damaged/model.tsv $(HANDOFF_TOLERANCE_PS) SS > $(HANDOFF_MODEL_DIR)/damaged/compare.log; \
	    then echo "check_model passed a damaged model"; exit 1; fi
	grep -q 'FAIL host_valid setup' $(HANDOFF_MODEL_DIR)/damaged/compare.log
	grep -q 'FAIL tx_valid setup' $(HANDOFF_MODEL_DIR)/damaged/compare.log
	grep -q 'FAIL tx_valid hold' $(HANDOFF_MODEL_DIR)/damaged/compare.log
	@echo "check_model caught the damaged model"

# Abstract against the routed layout
HANDOFF_LEFS = $(HANDOFF_LEF_DIR)/asap7_tech_1x_201209.lef $(HANDOFF_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
    $(HANDOFF_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(foreach master,fakeram_256x64 fakeram7_256x34 fakeram7_256x32,$(HANDOFF_LEF_DIR)/$(master).lef)

# $(call handoff_abstract,LEF,LOG)
handoff_abstract = python3 tests/handoff/check_abstract.py $(1) $(HANDOFF_LAYOUT).def \
    $(HANDOFF_TOP_LAYER) $(HANDOFF_SUPPLY_LAYER) $(HANDOFF_LEFS) > $(2) 2>&1

handoff-check-abstract: $(HANDOFF_DIR)/eru.lef tests/handoff/check_abstract.py
	mkdir -p $(HANDOFF_CHECK_DIR)
	$(call handoff_abstract,$(HANDOFF_DIR)/eru.lef,$(HANDOFF_CHECK_DIR)/abstract.log) \
	    || { cat $(HANDOFF_CHECK_DIR)/abstract.log; exit 1; }
	@cat $(HANDOFF_CHECK_DIR)/abstract.log

# A moved pin, a pin on another layer, a short obstruction and a narrower size must each be caught
handoff-check-abstract-negative: $(HANDOFF_DIR)/eru.lef tests/handoff/check_abstract.py tests/cases/handoff_damage.py
	mkdir -p $(HANDOFF_CHECK_DIR)
	python3 tests/cases/handoff_damage.py lef $(HANDOFF_DIR)/eru.lef $(HANDOFF_CHECK_DIR)/damaged.lef
	if $(call handoff_abstract,$(HANDOFF_CHECK_DIR)/damaged.lef,$(HANDOFF_CHECK_DIR)/abstract_negative.log); \
	    then echo "check_abstract passed a damaged abstract"; exit 1; fi
	grep -q 'FAIL pin host_valid shapes differ' $(HANDOFF_CHECK_DIR)/abstract_negative.log
	grep -q 'FAIL pin dma_valid shapes differ' $(HANDOFF_CHECK_DIR)/abstract_negative.log
	grep -q 'FAIL M3: .* shapes outside' $(HANDOFF_CHECK_DIR)/abstract_negative.log
	grep -q 'FAIL size' $(HANDOFF_CHECK_DIR)/abstract_negative.log
	@echo "check_abstract caught the damaged abstract"

# Abstract against the frozen pin table, which the chip integrator's placement of the block rests on
handoff_pins = python3 tests/handoff/check_pin_table.py $(1) flow/pins.tsv > $(2) 2>&1

handoff-check-pins: $(HANDOFF_DIR)/eru.lef tests/handoff/check_pin_table.py tests/handoff/check_abstract.py flow/pins.tsv
	mkdir -p $(HANDOFF_CHECK_DIR)
	$(call handoff_pins,$(HANDOFF_DIR)/eru.lef,$(HANDOFF_CHECK_DIR)/pins.log) || { cat $(HANDOFF_CHECK_DIR)/pins.log; exit 1; }
	@cat $(HANDOFF_CHECK_DIR)/pins.log

# host_valid moved one track must be caught
handoff-check-pins-negative: $(HANDOFF_DIR)/eru.lef tests/handoff/check_pin_table.py tests/handoff/check_abstract.py \
    flow/pins.tsv tests/cases/handoff_damage.py
	mkdir -p $(HANDOFF_CHECK_DIR)
	python3 tests/cases/handoff_damage.py lef-pin $(HANDOFF_DIR)/eru.lef $(HANDOFF_CHECK_DIR)/moved_pin.lef
	if $(call handoff_pins,$(HANDOFF_CHECK_DIR)/moved_pin.lef,$(HANDOFF_CHECK_DIR)/pins_negative.log); \
	    then echo "check_pin_table passed a moved pin"; exit 1; fi
	grep -q 'FAIL pin host_valid shapes' $(HANDOFF_CHECK_DIR)/pins_negative.log
	grep -q ' 1 differences$$' $(HANDOFF_CHECK_DIR)/pins_negative.log
	@echo "check_pin_table caught the moved pin"

# Constraints read back on the hand-off netlist and parasitics, each mode at each corner in a fresh
# session, against sign-off's report of the same database
HANDOFF_SDC_DIR := $(HANDOFF_CHECK_DIR)/sdc
HANDOFF_READBACKS := $(foreach name,$(HANDOFF_SDC_NAMES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_DIR)/$(name)_$(corner).log))
# $(call handoff_readback_corner,LOG), $(call handoff_readback_name,LOG): SS and func_fast of func_fast_SS
handoff_readback_corner = $(lastword $(subst _, ,$(1)))
handoff_readback_name = $(patsubst %_$(call handoff_readback_corner,$(1)),%,$(1))

# $(call handoff_readback,SDC,CORNER,LOG): the session's failures are judged from its log
handoff_readback = READBACK_LIBERTY="$(call handoff_liberty,$(2))" READBACK_NETLIST=$(HANDOFF_DIR)/eru.v \
    READBACK_SPEF=$(HANDOFF_DIR)/eru.spef READBACK_SDC=$(1) $(HANDOFF_STA) tests/handoff/sdc_readback.tcl > $(3) 2>&1 || true

$(HANDOFF_READBACKS): $(HANDOFF_SDC_DIR)/%.log: $(HANDOFF_SDCS) $(HANDOFF_DIR)/eru.v $(HANDOFF_DIR)/eru.spef \
    $(HANDOFF_SEQ_LIBS) tests/handoff/sdc_readback.tcl
	mkdir -p $(@D)
	$(call handoff_readback,$(HANDOFF_DIR)/eru_$(call handoff_readback_name,$*).sdc,$(call handoff_readback_corner,$*),$@)

# Each grade's read-backs are judged against that grade's sign-off of the layout: the layout's own grade in
# HANDOFF_SIGNOFF, the 1.09375 GHz layout's sign-off under the 937.5 MHz limits (signoff/eru_bin937.toml) in
# HANDOFF_SIGNOFF_937. The shift and capture read-backs serve both grades, so each grade's sign-off judges them.
HANDOFF_SIGNOFF_937 ?= $(GRADE_BUILD)/signoff_bin937
handoff_signoff = $(if $(filter $(GRADE),$(1)),$(HANDOFF_SIGNOFF),$(HANDOFF_SIGNOFF_$(1)))
handoff_grade_readbacks = $(foreach name,func$(call handoff_suffix,$(1)) $(filter-out func,$(HANDOFF_MODES)),\
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_DIR)/$(name)_$(corner).log))

# $(call handoff_judge,VIEWS,LOGS,SIGNOFF_DIR)
handoff_judge = python3 tests/handoff/sdc_judge.py $(HANDOFF_TOLERANCE_PS) $(3)/report.json runs/signoff.csv \
    $(HANDOFF_LAYOUT).def $(1) $(2)

handoff-check-sdc: $(HANDOFF_READBACKS) tests/handoff/sdc_judge.py
	@failed=0; $(foreach grade,$(HANDOFF_GRADES),\
	    echo "check_sdc: $(call handoff_grade_label,$(grade)) against $(call handoff_signoff,$(grade))/report.json"; \
	    $(call handoff_judge,$(HANDOFF_DIR),$(call handoff_grade_readbacks,$(grade)),$(call handoff_signoff,$(grade))) \
	    || failed=1;) test $$failed -eq 0

# A shorter clock, an output without its budget and a register name that matches nothing must each be caught,
# in the layout's own grade's functional constraints
HANDOFF_OWN_FUNC := func$(GRADE_SUFFIX)

handoff-check-sdc-negative: $(HANDOFF_DIR)/eru_$(HANDOFF_OWN_FUNC).sdc $(HANDOFF_DIR)/eru.v $(HANDOFF_DIR)/eru.spef \
    $(HANDOFF_SEQ_LIBS) tests/handoff/sdc_readback.tcl tests/handoff/sdc_judge.py tests/cases/handoff_damage.py
	rm -rf $(HANDOFF_SDC_DIR)/damaged
	mkdir -p $(HANDOFF_SDC_DIR)/damaged
	python3 tests/cases/handoff_damage.py sdc $< $(HANDOFF_SDC_DIR)/damaged/eru_$(HANDOFF_OWN_FUNC).sdc
	$(call handoff_readback,$(HANDOFF_SDC_DIR)/damaged/eru_$(HANDOFF_OWN_FUNC).sdc,SS,\
	    $(HANDOFF_SDC_DIR)/damaged/$(HANDOFF_OWN_FUNC)_SS.log)
	if $(call handoff_judge,$(HANDOFF_SDC_DIR)/damaged,$(HANDOFF_SDC_DIR)/damaged/$(HANDOFF_OWN_FUNC)_SS.log,\
	    $(HANDOFF_SIGNOFF)) > $(HANDOFF_SDC_DIR)/damaged/judge.log; \
	    then echo "check_sdc passed damaged constraints"; exit 1; fi
	grep -q 'FAIL $(HANDOFF_OWN_FUNC) SS: while reading' $(HANDOFF_SDC_DIR)/damaged/judge.log
	grep -q 'FAIL $(HANDOFF_OWN_FUNC) SS: check_setup' $(HANDOFF_SDC_DIR)/damaged/judge.log
	grep -q 'FAIL $(HANDOFF_OWN_FUNC) SS: worst setup' $(HANDOFF_SDC_DIR)/damaged/judge.log
	@echo "check_sdc caught the damaged constraints"

# The 937.5 MHz functional read-backs given as the 1.09375 GHz grade's must be refused, since each grade's
# constraints must give that grade's sign-off figures
handoff-check-grades-negative: $(HANDOFF_SDC_DIR)/func_SS.log $(HANDOFF_SDC_DIR)/func_FF.log tests/handoff/sdc_judge.py
	@test "$(GRADE)" = 1094 || { echo "handoff-check-grades-negative: only the 1.09375 GHz layout has two grades"; exit 1; }
	rm -rf $(HANDOFF_SDC_DIR)/grades
	mkdir -p $(HANDOFF_SDC_DIR)/grades
	cp $(HANDOFF_DIR)/eru_func.sdc $(HANDOFF_SDC_DIR)/grades/eru_func_fast.sdc
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_SDC_DIR)/func_$(corner).log $(HANDOFF_SDC_DIR)/grades/func_fast_$(corner).log;)
	if $(call handoff_judge,$(HANDOFF_SDC_DIR)/grades,$(foreach corner,$(HANDOFF_CORNERS),\
	    $(HANDOFF_SDC_DIR)/grades/func_fast_$(corner).log),$(HANDOFF_SIGNOFF)) > $(HANDOFF_SDC_DIR)/grades/judge.log; \
	    then echo "check_sdc passed the 937.5 MHz constraints as the 1.09375 GHz grade's"; exit 1; fi
	grep -q 'FAIL func_fast SS: worst setup' $(HANDOFF_SDC_DIR)/grades/judge.log
	@echo "check_sdc refused the 937.5 MHz constraints as the 1.09375 GHz grade's"

HANDOFF_CHECK_STEPS := handoff-check-model handoff-check-model-negative handoff-check-abstract \
    handoff-check-abstract-negative handoff-check-pins handoff-check-pins-negative handoff-check-sdc \
    handoff-check-sdc-negative $(if $(filter 1094,$(GRADE)),handoff-check-grades-negative)

# The views come first, in this make, so that the steps' own makes find them built; without this
# prerequisite make -j2 handoff handoff-check wrote the SPEF in two sessions at once
handoff-check: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_CHECK_DIR); failed=""; \
	for step in $(HANDOFF_CHECK_STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(HANDOFF_CHECK_DIR)/$$step.log 2>&1; then \
	        echo "handoff-check: PASS $$step ($$(( $$(date +%s) - start )) s)"; \
	    else \
	        failed="$$failed $$step"; echo "handoff-check: FAIL $$step ($$(( $$(date +%s) - start )) s)"; \
	        tail -n 15 $(HANDOFF_CHECK_DIR)/$$step.log; \
	    fi; \
	done; \
	echo "handoff-check: failed:$${failed:- none}"; test -z "$$failed"
