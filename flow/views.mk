# hand-off views
# ULC_VIEW_ROUTED = 0 takes an unrouted database. Its Liberty views then rest on estimated
# parasitics, and no SPEF or layout is written.
ULC_VIEW_DATABASE ?= $(ULC_BUILD)/6_final.odb
ULC_VIEWS ?= $(ULC_BUILD)/views
ULC_VIEW_ROUTED ?= 1

ULC_VIEW_SCRIPTS = $(addprefix $(ULC_ROOT)/flow/,views.tcl clock_tree.tcl settings.tcl units.tcl)
ULC_VIEW_FILES = $(addprefix $(ULC_VIEWS)/ulc_slice,.lef _chain_pins.csv .v _slow.lib _fast.lib _slow_early.lib _fast_early.lib _func.sdc _shift.sdc)
ifeq ($(ULC_VIEW_ROUTED),1)
ULC_VIEW_FILES += $(addprefix $(ULC_VIEWS)/ulc_slice,.gds _slow.spef _fast.spef)
ULC_VIEW_PARASITICS = $(ULC_VIEWS)/ulc_slice_%.spef
endif

# one openroad session for each view, and for each corner of a timing view
define view_session
	@mkdir -p $(ULC_VIEWS)/logs
	ULC_DATABASE=$(ULC_VIEW_DATABASE) ULC_VIEWS=$(ULC_VIEWS) ULC_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(1) \
	  $(ULC_OPENROAD) $(ULC_ROOT)/flow/views.tcl > $(ULC_VIEWS)/logs/$(2).log 2>&1 \
	  || { tail -20 $(ULC_VIEWS)/logs/$(2).log; exit 1; }
endef

.PHONY: views measure measure-cases check-abstract check-abstract-cases

views: $(ULC_VIEW_FILES)

# The layout is the stream-out of the final database, which sign-off's DRC and LVS read.
$(ULC_VIEWS)/ulc_slice.gds: $(ULC_BUILD)/6_final.gds
	@mkdir -p $(ULC_VIEWS)
	cp $< $@

$(ULC_VIEWS)/ulc_slice.lef: $(ULC_VIEW_DATABASE) $(ULC_VIEW_SCRIPTS)
	$(call view_session,ULC_VIEW=lef,lef)

$(ULC_VIEWS)/ulc_slice_chain_pins.csv: $(ULC_VIEW_DATABASE) $(ULC_VIEW_SCRIPTS)
	$(call view_session,ULC_VIEW=pins,pins)

$(ULC_VIEWS)/ulc_slice.v: $(ULC_VIEW_DATABASE) $(ULC_VIEW_SCRIPTS)
	$(call view_session,ULC_VIEW=netlist,netlist)

$(ULC_VIEWS)/ulc_slice_%.spef: $(ULC_VIEW_DATABASE) $(ULC_VIEW_SCRIPTS)
	$(call view_session,ULC_VIEW=spef ULC_CORNER=$*,spef_$*)

# Each corner has a late view for setup and an early view for hold. The early rule's shorter
# stem makes make prefer it for the early files.
$(ULC_VIEWS)/ulc_slice_%.lib: $(ULC_VIEW_DATABASE) $(ULC_VIEW_SCRIPTS) $(ULC_ROOT)/constraints/func.sdc $(ULC_VIEW_PARASITICS)
	$(call view_session,ULC_VIEW=liberty ULC_ARCS=late ULC_CORNER=$* ULC_SPEF=$(subst %,$*,$(ULC_VIEW_PARASITICS)),liberty_$*)

$(ULC_VIEWS)/ulc_slice_%_early.lib: $(ULC_VIEW_DATABASE) $(ULC_VIEW_SCRIPTS) $(ULC_ROOT)/constraints/func.sdc $(ULC_VIEW_PARASITICS)
	$(call view_session,ULC_VIEW=liberty ULC_ARCS=early ULC_CORNER=$* ULC_SPEF=$(subst %,$*,$(ULC_VIEW_PARASITICS)),liberty_$*_early)

$(ULC_VIEWS)/ulc_slice_%.sdc: $(ULC_VIEW_DATABASE) $(ULC_VIEW_SCRIPTS) $(ULC_ROOT)/constraints/%.sdc
	$(call view_session,ULC_VIEW=sdc ULC_MODE=$*,sdc_$*)

# abstract check
# The layout part holds the LEF to the database. The timing part times the flat block on its
# SPEF once per corner and then the late and early Liberty views in a wrapper under the same
# constraints.
ULC_ABSTRACT = $(ULC_VIEWS)/abstract
ULC_ABSTRACT_VIEWS = $(addprefix $(ULC_VIEWS)/ulc_slice,.lef _slow.lib _fast.lib _slow_early.lib _fast_early.lib)

$(ULC_ABSTRACT)/flat_%.txt: $(ULC_VIEW_DATABASE) $(ULC_VIEWS)/ulc_slice_%.spef $(ULC_ROOT)/scripts/check_abstract.tcl
	@mkdir -p $(ULC_ABSTRACT)
	ULC_ABSTRACT_STEP=flat ULC_CORNER=$* ULC_TABLE=$@ ULC_DATABASE=$(ULC_VIEW_DATABASE) ULC_SPEF=$(ULC_VIEWS)/ulc_slice_$*.spef \
	  $(ULC_OPENROAD) $(ULC_ROOT)/scripts/check_abstract.tcl > $(ULC_ABSTRACT)/flat_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(ULC_ABSTRACT)/flat_$*.log; exit 1; }

# arguments: LEF, report
define abstract_layout
ULC_DATABASE=$(ULC_VIEW_DATABASE) ULC_LEF=$(1) \
  $(ULC_OPENROAD) -python $(ULC_ROOT)/scripts/check_abstract.py > $(2) 2>&1
endef

# arguments: corner, late Liberty, early Liberty, report
define abstract_timing
ULC_ABSTRACT_STEP=model ULC_CORNER=$(1) ULC_TABLE=$(basename $(4))_model.txt ULC_LEF=$(ULC_VIEWS)/ulc_slice.lef \
  ULC_LIBERTY=$(2) ULC_LIBERTY_EARLY=$(3) ULC_FLAT=$(ULC_ABSTRACT)/flat_$(1).txt \
  $(ULC_OPENROAD) $(ULC_ROOT)/scripts/check_abstract.tcl > $(4) 2>&1
endef

check-abstract: $(ULC_ABSTRACT_VIEWS) $(ULC_ABSTRACT)/flat_slow.txt $(ULC_ABSTRACT)/flat_fast.txt
	@status=0; \
	$(call abstract_layout,$(ULC_VIEWS)/ulc_slice.lef,$(ULC_ABSTRACT)/layout.txt) || status=1; \
	sed -n '/^abstract /,$$p' $(ULC_ABSTRACT)/layout.txt; \
	for corner in slow fast; do \
	  $(call abstract_timing,$${corner},$(ULC_VIEWS)/ulc_slice_$${corner}.lib,$(ULC_VIEWS)/ulc_slice_$${corner}_early.lib,$(ULC_ABSTRACT)/timing_$${corner}.txt) || status=1; \
	  sed -n '/ against /,$$p' $(ULC_ABSTRACT)/timing_$${corner}.txt; \
	done; \
	if [ $$status -ne 0 ]; then tail -5 $(ULC_ABSTRACT)/*.txt; fi; \
	exit $$status

# Each case must fail on its own item, since a crash or a missing file fails the check as well.
ULC_ABSTRACT_CASES = $(ULC_BUILD)/cases/abstract

check-abstract-cases: $(ULC_ABSTRACT_VIEWS) $(ULC_ABSTRACT)/flat_slow.txt $(ULC_ABSTRACT)/flat_fast.txt
	@mkdir -p $(ULC_ABSTRACT_CASES)
	python3 $(ULC_ROOT)/tests/cases/abstract_case.py moved_pin $(ULC_VIEWS)/ulc_slice.lef $(ULC_ABSTRACT_CASES)/moved_pin.lef
	if $(call abstract_layout,$(ULC_ABSTRACT_CASES)/moved_pin.lef,$(ULC_ABSTRACT_CASES)/moved_pin.txt); then \
	  echo "check_abstract passed the case moved_pin"; exit 1; fi
	grep -E '^pins +MISS .*moved: psum_out_data\[5\] ' $(ULC_ABSTRACT_CASES)/moved_pin.txt
	python3 $(ULC_ROOT)/tests/cases/abstract_case.py dropped_obstruction $(ULC_VIEWS)/ulc_slice.lef $(ULC_ABSTRACT_CASES)/dropped_obstruction.lef
	if $(call abstract_layout,$(ULC_ABSTRACT_CASES)/dropped_obstruction.lef,$(ULC_ABSTRACT_CASES)/dropped_obstruction.txt); then \
	  echo "check_abstract passed the case dropped_obstruction"; exit 1; fi
	grep -E '^cover M6 +MISS ' $(ULC_ABSTRACT_CASES)/dropped_obstruction.txt
	python3 $(ULC_ROOT)/tests/cases/abstract_case.py changed_arc $(ULC_VIEWS)/ulc_slice_slow.lib $(ULC_ABSTRACT_CASES)/changed_arc.lib
	if $(call abstract_timing,slow,$(ULC_ABSTRACT_CASES)/changed_arc.lib,$(ULC_VIEWS)/ulc_slice_slow_early.lib,$(ULC_ABSTRACT_CASES)/changed_arc.txt); then \
	  echo "check_abstract passed the case changed_arc"; exit 1; fi
	grep -E '^ +psum_in_valid setup rise: ' $(ULC_ABSTRACT_CASES)/changed_arc.txt
	grep -E '^check_abstract: slow, 1 arcs missed$$' $(ULC_ABSTRACT_CASES)/changed_arc.txt
	python3 $(ULC_ROOT)/tests/cases/abstract_case.py changed_early_arc $(ULC_VIEWS)/ulc_slice_fast_early.lib $(ULC_ABSTRACT_CASES)/changed_early_arc.lib
	if $(call abstract_timing,fast,$(ULC_VIEWS)/ulc_slice_fast.lib,$(ULC_ABSTRACT_CASES)/changed_early_arc.lib,$(ULC_ABSTRACT_CASES)/changed_early_arc.txt); then \
	  echo "check_abstract passed the case changed_early_arc"; exit 1; fi
	grep -E '^ +psum_out_valid early rise: ' $(ULC_ABSTRACT_CASES)/changed_early_arc.txt
	grep -E '^check_abstract: fast, 1 arcs missed$$' $(ULC_ABSTRACT_CASES)/changed_early_arc.txt

# measured results
# The SPEF views are read when they are newer than the database.
ULC_MEASURE_DATABASE ?= $(ULC_VIEW_DATABASE)
ULC_MEASURE_REPORT ?= $(ULC_BUILD)/reports/measured.txt

measure:
	@mkdir -p $(ULC_BUILD)/logs $(dir $(ULC_MEASURE_REPORT))
	ULC_DATABASE=$(ULC_MEASURE_DATABASE) ULC_SPEF_DIR=$(ULC_VIEWS) ULC_REPORT=$(ULC_MEASURE_REPORT) \
	  $(ULC_OPENROAD) $(ULC_ROOT)/scripts/measure.tcl > $(ULC_BUILD)/logs/measure.log 2>&1 \
	  || { cat $(ULC_MEASURE_REPORT) 2>/dev/null || tail -20 $(ULC_BUILD)/logs/measure.log; exit 1; }
	cat $(ULC_MEASURE_REPORT)

# Each case must turn its own row into a miss. The script fails on other rows as well before
# the clock tree is built, so its exit code alone proves nothing.
define measure_case
	@mkdir -p $(ULC_BUILD)/cases
	ULC_DATABASE=$(ULC_MEASURE_DATABASE) ULC_CASE=$(ULC_BUILD)/cases/$(1).odb \
	  $(ULC_OPENROAD) $(ULC_ROOT)/tests/cases/$(1).tcl > $(ULC_BUILD)/cases/$(1)_make.log 2>&1
	if ULC_DATABASE=$(ULC_BUILD)/cases/$(1).odb ULC_SPEF_DIR=$(ULC_BUILD)/cases ULC_REPORT=$(ULC_BUILD)/cases/$(1).txt \
	  $(ULC_OPENROAD) $(ULC_ROOT)/scripts/measure.tcl > $(ULC_BUILD)/cases/$(1).log 2>&1; then \
	  echo "measure passed the case $(1)"; exit 1; fi
	grep -E '^$(2) +- .*MISS$$' $(ULC_BUILD)/cases/$(1).txt
endef

measure-cases:
	$(call measure_case,moved_chain_pin,chain pin order)
	$(call measure_case,stray_rf_cell,register file region)
