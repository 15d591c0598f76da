# clock and hold figures
# The defaults read the final database with the SPEF and the workload activity of the sign-off
# run on the same build. ULC_CLOCK_ESTIMATE = placement or global_route times a database that has
# no SPEF of its own on estimated parasitics instead. A routed stage takes its own SPEF for every
# corner (ULC_CLOCK_SPEF_SS, _TT and _FF).
ULC_CLOCK_DATABASE ?= $(ULC_BUILD)/6_final.odb
ULC_CLOCK_SIGNOFF ?= $(dir $(ULC_BUILD))signoff/ulc_slice
ULC_CLOCK_ESTIMATE ?=
ifeq ($(ULC_CLOCK_ESTIMATE),)
ULC_CLOCK_SPEF_SS ?= $(ULC_CLOCK_SIGNOFF)/parasitics/SS.spef
ULC_CLOCK_SPEF_TT ?= $(ULC_CLOCK_SIGNOFF)/parasitics/TT.spef
ULC_CLOCK_SPEF_FF ?= $(ULC_CLOCK_SIGNOFF)/parasitics/FF.spef
endif
ULC_CLOCK_ACTIVITY ?= $(ULC_CLOCK_SIGNOFF)/activity/activity.tcl
ULC_CLOCK_STAGES ?= $(wildcard $(addprefix $(ULC_BUILD)/,5_cts.odb 5_grt_setup.odb 5_grt.odb 5_route.odb 5_eco.odb 5_slew.odb 5_vt.odb 6_final.odb))
ULC_CLOCK_REPORT ?= $(ULC_BUILD)/reports/clock.txt

.PHONY: clock-report clock-report-cases

clock-report:
	@mkdir -p $(ULC_BUILD)/logs $(dir $(ULC_CLOCK_REPORT))
	ULC_DATABASE=$(ULC_CLOCK_DATABASE) ULC_ESTIMATE=$(ULC_CLOCK_ESTIMATE) ULC_SPEF_SS=$(ULC_CLOCK_SPEF_SS) \
	  ULC_SPEF_TT=$(ULC_CLOCK_SPEF_TT) ULC_SPEF_FF=$(ULC_CLOCK_SPEF_FF) ULC_ACTIVITY=$(ULC_CLOCK_ACTIVITY) \
	  ULC_STAGES="$(ULC_CLOCK_STAGES)" ULC_REPORT=$(ULC_CLOCK_REPORT) \
	  $(ULC_OPENROAD) $(ULC_ROOT)/scripts/clock_report.tcl > $(ULC_BUILD)/logs/clock_report.log 2>&1 \
	  || { tail -20 $(ULC_BUILD)/logs/clock_report.log; exit 1; }
	cat $(ULC_CLOCK_REPORT)

# The case is timed on the placement estimate, since the first corner already meets the open
# clock pin. It must fail on that line, because a missing input fails the script as well.
ULC_CLOCK_CASES = $(ULC_BUILD)/cases

clock-report-cases:
	@mkdir -p $(ULC_CLOCK_CASES)
	ULC_DATABASE=$(ULC_CLOCK_DATABASE) ULC_CASE=$(ULC_CLOCK_CASES)/unclocked_flop.odb \
	  $(ULC_OPENROAD) $(ULC_ROOT)/tests/cases/unclocked_flop.tcl > $(ULC_CLOCK_CASES)/unclocked_flop_make.log 2>&1 \
	  || { tail -20 $(ULC_CLOCK_CASES)/unclocked_flop_make.log; exit 1; }
	if ULC_DATABASE=$(ULC_CLOCK_CASES)/unclocked_flop.odb ULC_ESTIMATE=placement ULC_ACTIVITY=$(ULC_CLOCK_ACTIVITY) \
	  ULC_REPORT=$(ULC_CLOCK_CASES)/unclocked_flop.txt \
	  $(ULC_OPENROAD) $(ULC_ROOT)/scripts/clock_report.tcl > $(ULC_CLOCK_CASES)/unclocked_flop.log 2>&1; then \
	  echo "clock_report passed the case unclocked_flop"; exit 1; fi
	grep -E '^clock_report: SS: 1 of [0-9]+ registers have no clock arrival, first g_lane\[0\]\.u_lane/' \
	  $(ULC_CLOCK_CASES)/unclocked_flop.log
	@echo "clock_report rejected the case unclocked_flop, as it must"
