# hand-off views
# ULC_VIEW_ROUTED = 0 takes an unrouted database. Its Liberty views then rest on estimated
# parasitics, and no SPEF is written.
ULC_VIEW_DATABASE ?= $(ULC_BUILD)/6_final.odb
ULC_VIEWS ?= $(ULC_BUILD)/views
ULC_VIEW_ROUTED ?= 1

ULC_VIEW_SCRIPTS = $(addprefix $(ULC_ROOT)/flow/,views.tcl clock_tree.tcl settings.tcl)
ULC_VIEW_FILES = $(addprefix $(ULC_VIEWS)/ulc_slice,.lef .v _slow.lib _fast.lib _func.sdc _shift.sdc)
ifeq ($(ULC_VIEW_ROUTED),1)
ULC_VIEW_FILES += $(ULC_VIEWS)/ulc_slice_slow.spef $(ULC_VIEWS)/ulc_slice_fast.spef
ULC_VIEW_PARASITICS = $(ULC_VIEWS)/ulc_slice_%.spef
endif

# one openroad session for each view, and for each corner of a timing view
define view_session
	@mkdir -p $(ULC_VIEWS)/logs
	ULC_DATABASE=$(ULC_VIEW_DATABASE) ULC_VIEWS=$(ULC_VIEWS) ULC_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules $(1) \
	  $(ULC_OPENROAD) $(ULC_ROOT)/flow/views.tcl > $(ULC_VIEWS)/logs/$(2).log 2>&1 \
	  || { tail -20 $(ULC_VIEWS)/logs/$(2).log; exit 1; }
endef

.PHONY: views measure measure-cases

views: $(ULC_VIEW_FILES)

$(ULC_VIEWS)/ulc_slice.lef: $(ULC_VIEW_DATABASE) $(ULC_VIEW_SCRIPTS)
	$(call view_session,ULC_VIEW=lef,lef)

$(ULC_VIEWS)/ulc_slice.v: $(ULC_VIEW_DATABASE) $(ULC_VIEW_SCRIPTS)
	$(call view_session,ULC_VIEW=netlist,netlist)

$(ULC_VIEWS)/ulc_slice_%.spef: $(ULC_VIEW_DATABASE) $(ULC_VIEW_SCRIPTS)
	$(call view_session,ULC_VIEW=spef ULC_CORNER=$*,spef_$*)

$(ULC_VIEWS)/ulc_slice_%.lib: $(ULC_VIEW_DATABASE) $(ULC_VIEW_SCRIPTS) $(ULC_ROOT)/constraints/func.sdc $(ULC_VIEW_PARASITICS)
	$(call view_session,ULC_VIEW=liberty ULC_CORNER=$* ULC_SPEF=$(subst %,$*,$(ULC_VIEW_PARASITICS)),liberty_$*)

$(ULC_VIEWS)/ulc_slice_%.sdc: $(ULC_VIEW_DATABASE) $(ULC_VIEW_SCRIPTS) $(ULC_ROOT)/constraints/%.sdc
	$(call view_session,ULC_VIEW=sdc ULC_MODE=$*,sdc_$*)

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
