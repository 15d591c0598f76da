# Release 1.2 is an ECO on release 1.1's final database. Its stages read that database from the
# base build and write into a build folder of their own, so the base flow is never rerun by them.
ULC_BASE_BUILD := $(ULC_ROOT)/build/ulc_slice
ULC_ECO_BUILD := $(ULC_ROOT)/build/ulc_slice_saturated
ULC_ECO_SRC = $(ULC_ECO_BUILD)/src
ULC_ECO_RTL_FILES = $(addprefix $(ULC_ECO_SRC)/rtl/,$(notdir $(ULC_RTL_FILES)))
ULC_ECO_PATCHES = $(addprefix $(ULC_ROOT)/eco/,rtl.patch model.patch tb.patch)
ULC_ECO_TCL = $(ULC_FLOW_TCL) $(ULC_ROOT)/flow/port_clock.tcl $(ULC_SDC)
ULC_ECO_SIGNOFF = $(ULC_ROOT)/build/signoff/ulc_slice_saturated
ULC_ECO_CHECKS = $(ULC_ROOT)/build/own_saturated
# top layer of the changed nets' route, M7 since run 24
export ULC_ECO_ROUTE_TOP ?= M7
# The ECO's routes run at a thread count of their own, so that a build at another NUM_CORES
# repeats them exactly.
ULC_ECO_THREADS = 8
ULC_ECO_OPENROAD = NUM_CORES=$(ULC_ECO_THREADS) openroad -no_init -threads $(ULC_ECO_THREADS) -exit

# the ECO's own build folder for the base flow's rules (final, gds, views, checks)
ULC_ECO_MAKE = $(MAKE) --no-print-directory ULC_BUILD=$(ULC_ECO_BUILD) ULC_FINAL_SOURCE=7_eco \
  ULC_CHECKS=$(ULC_ECO_CHECKS) ULC_CLOCK_SIGNOFF=$(ULC_ECO_SIGNOFF)

# The base flow's rules run again with ULC_BUILD set to the ECO's folder for the final database
# and the checks. That make must see none of the rules below, whose targets would clash with them.
ifneq ($(abspath $(ULC_BUILD)),$(abspath $(ULC_ECO_BUILD)))

.PHONY: eco-sources eco-synth eco-patch eco-route eco-repair eco-final eco-views eco-checks eco-signoff

$(ULC_ECO_BUILD)/stamps/eco_sources: ulc-force
	$(call content_stamp,$@,$(ULC_RTL_FILES) $(ULC_ROOT)/model/ulc_model_pkg.sv $(ULC_ROOT)/tb/ulc_tb.sv $(ULC_ECO_PATCHES))

$(ULC_ECO_BUILD)/stamps/eco_cones: ulc-force
	$(call content_stamp,$@,$(ULC_ROOT)/eco/cones.tcl $(ULC_FLOW_TCL))

$(ULC_ECO_BUILD)/stamps/eco_patch: ulc-force
	$(call content_stamp,$@,$(addprefix $(ULC_ROOT)/eco/,patch.tcl place.tcl equivalent.py) $(ULC_ECO_TCL),$(ULC_DPL_PAD))

$(ULC_ECO_BUILD)/stamps/eco_route: ulc-force
	$(call content_stamp,$@,$(addprefix $(ULC_ROOT)/eco/,route_held.tcl route_splice.tcl route_shared.tcl) $(ULC_FLOW_TCL),$(ULC_DRT_ITERS) $(ULC_ECO_ROUTE_TOP))

$(ULC_ECO_BUILD)/stamps/eco_repair: ulc-force
	$(call content_stamp,$@,$(addprefix $(ULC_ROOT)/eco/,repair.tcl place.tcl route_held.tcl route_splice.tcl route_shared.tcl) $(ULC_ECO_TCL),$(ULC_DPL_PAD) $(ULC_DRT_ITERS) $(ULC_ECO_ROUTE_TOP))

$(ULC_ECO_BUILD)/stamps/eco_report: ulc-force
	$(call content_stamp,$@,$(ULC_ROOT)/eco/report.tcl $(ULC_ECO_TCL))

# patched copies of the RTL, model and testbench
eco-sources: $(ULC_ECO_BUILD)/src/patched

$(ULC_ECO_BUILD)/src/patched: $(ULC_ECO_BUILD)/stamps/eco_sources
	rm -rf $(ULC_ECO_SRC)
	mkdir -p $(ULC_ECO_SRC)/rtl $(ULC_ECO_SRC)/model $(ULC_ECO_SRC)/tb
	cp $(ULC_RTL_FILES) $(ULC_ECO_SRC)/rtl/
	cp $(ULC_ROOT)/model/ulc_model_pkg.sv $(ULC_ECO_SRC)/model/
	cp $(ULC_ROOT)/tb/ulc_tb.sv $(ULC_ECO_SRC)/tb/
	for patch in $(ULC_ECO_PATCHES); do patch -s -p1 -d $(ULC_ECO_SRC) < $$patch || exit 1; done
	touch $@

# synthesis of the patched RTL, with release 1.1's settings
eco-synth: $(ULC_ECO_BUILD)/synth/1_synth.v

$(ULC_ECO_BUILD)/synth/1_synth.v: $(ULC_ECO_BUILD)/src/patched
	$(MAKE) --no-print-directory ULC_BUILD=$(ULC_ECO_BUILD) ULC_RTL_FILES="$(ULC_ECO_RTL_FILES)" synth

# cones of the new and changed registers, copied into release 1.1's final database
eco-patch: $(ULC_ECO_BUILD)/7_patch.odb

$(ULC_ECO_BUILD)/7_cones.txt: $(ULC_BASE_BUILD)/6_final.odb $(ULC_ECO_BUILD)/synth/1_synth.v $(ULC_ECO_BUILD)/stamps/eco_cones
	@mkdir -p $(ULC_ECO_BUILD)/logs
	ULC_ECO_NETLIST=$(ULC_ECO_BUILD)/synth/1_synth.v ULC_ECO_BASE=$(ULC_BASE_BUILD)/6_final.odb \
	  ULC_ECO_BASE_NETLIST=$(ULC_BASE_BUILD)/synth/1_synth.v ULC_ECO_CONES=$@ ULC_LEFS="$(ULC_LEFS)" \
	  $(ULC_ECO_OPENROAD) $(ULC_ROOT)/eco/cones.tcl > $(ULC_ECO_BUILD)/logs/7_cones.log 2>&1 \
	  || { rm -f $@; tail -20 $(ULC_ECO_BUILD)/logs/7_cones.log; exit 1; }

$(ULC_ECO_BUILD)/7_patch.odb: $(ULC_ECO_BUILD)/7_cones.txt $(ULC_ECO_BUILD)/stamps/eco_patch
	ULC_ECO_BASE=$(ULC_BASE_BUILD)/6_final.odb ULC_ECO_CONES=$< ULC_ECO_OUT=$@ \
	  ULC_ECO_NETS=$(ULC_ECO_BUILD)/7_patch_nets.txt ULC_ECO_REMOVED=$(ULC_ECO_BUILD)/7_patch_removed.txt \
	  ULC_ECO_OLD_CONES=$(ULC_ECO_BUILD)/7_old_cones.txt ULC_ECO_EQUIVALENT=$(ULC_ECO_BUILD)/7_equivalent.txt \
	  $(ULC_ECO_OPENROAD) $(ULC_ROOT)/eco/patch.tcl > $(ULC_ECO_BUILD)/logs/7_patch.log 2>&1 \
	  || { tail -20 $(ULC_ECO_BUILD)/logs/7_patch.log; exit 1; }

# the changed nets alone, with every other wire held
eco-route: $(ULC_ECO_BUILD)/7_route.odb $(ULC_ECO_BUILD)/reports/7_route.rpt

$(ULC_ECO_BUILD)/7_route.odb: $(ULC_ECO_BUILD)/7_patch.odb $(ULC_ECO_BUILD)/stamps/eco_route
	rm -rf $(ULC_ECO_BUILD)/route
	ULC_ECO_ROUTE_DB=$< ULC_ECO_ROUTE_NETS=$(ULC_ECO_BUILD)/7_patch_nets.txt ULC_ECO_ROUTE_OUT=$@ \
	  ULC_ECO_ROUTE_WORK=$(ULC_ECO_BUILD)/route ULC_LEFS="$(ULC_LEFS)" \
	  $(ULC_ECO_OPENROAD) $(ULC_ROOT)/eco/route_splice.tcl > $(ULC_ECO_BUILD)/logs/7_route.log 2>&1 \
	  || { tail -20 $(ULC_ECO_BUILD)/logs/7_route.log; exit 1; }

# the SPEF files stay for the stage reports and the views
.SECONDARY: $(ULC_ECO_BUILD)/7_route.spef $(ULC_ECO_BUILD)/7_eco.spef

$(ULC_ECO_BUILD)/%.spef: $(ULC_ECO_BUILD)/%.odb $(ULC_BUILD)/stamps/extract
	ULC_BUILD=$(ULC_ECO_BUILD) ULC_EXTRACT_SOURCE=$* $(ULC_OPENROAD) $(ULC_ROOT)/flow/extract.tcl \
	  > $(ULC_ECO_BUILD)/logs/$*_extract.log 2>&1 || { tail -20 $(ULC_ECO_BUILD)/logs/$*_extract.log; exit 1; }

# hold repair and Vt swaps on the routed patch, and the route of the delay cells' nets
eco-repair: $(ULC_ECO_BUILD)/7_eco.odb $(ULC_ECO_BUILD)/reports/7_eco.rpt

$(ULC_ECO_BUILD)/7_repair.odb: $(ULC_ECO_BUILD)/7_route.odb $(ULC_ECO_BUILD)/7_route.spef $(ULC_ECO_BUILD)/stamps/eco_repair
	ULC_ECO_BUILD=$(ULC_ECO_BUILD) ULC_ECO_SOURCE=7_route ULC_ECO_OUT=$@ ULC_ECO_NETS=$(ULC_ECO_BUILD)/7_repair_nets.txt \
	  ULC_ECO_CONES=$(ULC_ECO_BUILD)/7_cones.txt ULC_ECO_PATCH_NETS=$(ULC_ECO_BUILD)/7_patch_nets.txt \
	  $(ULC_ECO_OPENROAD) $(ULC_ROOT)/eco/repair.tcl > $(ULC_ECO_BUILD)/logs/7_repair.log 2>&1 \
	  || { tail -20 $(ULC_ECO_BUILD)/logs/7_repair.log; exit 1; }

$(ULC_ECO_BUILD)/7_eco.odb: $(ULC_ECO_BUILD)/7_repair.odb
	rm -rf $(ULC_ECO_BUILD)/route_repair
	if [ -s $(ULC_ECO_BUILD)/7_repair_nets.txt ]; then \
	  ULC_ECO_ROUTE_DB=$< ULC_ECO_ROUTE_NETS=$(ULC_ECO_BUILD)/7_repair_nets.txt ULC_ECO_ROUTE_OUT=$@ \
	    ULC_ECO_ROUTE_WORK=$(ULC_ECO_BUILD)/route_repair ULC_LEFS="$(ULC_LEFS)" \
	    $(ULC_ECO_OPENROAD) $(ULC_ROOT)/eco/route_splice.tcl > $(ULC_ECO_BUILD)/logs/7_eco.log 2>&1 \
	    || { tail -20 $(ULC_ECO_BUILD)/logs/7_eco.log; exit 1; }; \
	else cp $< $@; fi

# stage reports, with the parasitics read before the constraints, and release 1.1's final
# database on its SPEF for comparison
$(ULC_ECO_BUILD)/reports/%.rpt: $(ULC_ECO_BUILD)/%.odb $(ULC_ECO_BUILD)/%.spef $(ULC_ECO_BUILD)/stamps/eco_report
	@mkdir -p $(ULC_ECO_BUILD)/reports
	ULC_STAGE=$* ULC_ECO_DATABASE=$< ULC_ECO_SPEF=$(ULC_ECO_BUILD)/$*.spef ULC_ECO_NETS=$(ULC_ECO_BUILD)/7_patch_nets.txt \
	  ULC_ECO_SUMMARY=$(ULC_ECO_BUILD)/reports/$*_summary.txt $(ULC_OPENROAD) $(ULC_ROOT)/eco/report.tcl \
	  > $(ULC_ECO_BUILD)/logs/$*_report.log 2>&1 || { tail -20 $(ULC_ECO_BUILD)/logs/$*_report.log; exit 1; }
	cat $(ULC_ECO_BUILD)/reports/$*_summary.txt

$(ULC_ECO_BUILD)/reports/base.rpt: $(ULC_BASE_BUILD)/6_final.odb $(ULC_ECO_BUILD)/stamps/eco_report
	@mkdir -p $(ULC_ECO_BUILD)/reports $(ULC_ECO_BUILD)/logs
	ULC_STAGE=base ULC_ECO_DATABASE=$< ULC_ECO_SPEF=$(ULC_BASE_BUILD)/$(ULC_FINAL_SOURCE).spef \
	  ULC_ECO_SUMMARY=$(ULC_ECO_BUILD)/reports/base_summary.txt $(ULC_OPENROAD) $(ULC_ROOT)/eco/report.tcl \
	  > $(ULC_ECO_BUILD)/logs/base_report.log 2>&1 || { tail -20 $(ULC_ECO_BUILD)/logs/base_report.log; exit 1; }
	cat $(ULC_ECO_BUILD)/reports/base_summary.txt

# final database, layout and views through the base flow's rules
eco-final: $(ULC_ECO_BUILD)/7_eco.odb
	$(ULC_ECO_MAKE) $(ULC_ECO_BUILD)/6_final.gds
	$(MAKE) --no-print-directory $(ULC_ECO_BUILD)/reports/eco_changes.png

# picture of the changed nets' wires (by layer), the new cells (white) and the macros
$(ULC_ECO_BUILD)/reports/eco_changes.png: $(ULC_ECO_BUILD)/6_final.odb $(ULC_ROOT)/eco/picture.tcl $(ULC_ROOT)/eco/picture.py
	@mkdir -p $(ULC_ECO_BUILD)/reports
	ULC_ECO_DATABASE=$< ULC_ECO_BOXES=$(ULC_ECO_BUILD)/reports/eco_changes.txt \
	  ULC_ECO_NET_LISTS="$(ULC_ECO_BUILD)/7_patch_nets.txt $(ULC_ECO_BUILD)/7_repair_nets.txt" \
	  $(ULC_OPENROAD) $(ULC_ROOT)/eco/picture.tcl > $(ULC_ECO_BUILD)/logs/eco_picture.log 2>&1 \
	  || { tail -20 $(ULC_ECO_BUILD)/logs/eco_picture.log; exit 1; }
	python3 $(ULC_ROOT)/eco/picture.py $(ULC_ECO_BUILD)/reports/eco_changes.txt $@

eco-views: eco-final
	$(ULC_ECO_MAKE) views

# sign-off of the ECO and the project's own checks on its final database, whose chain pin order
# is the floorplan's of release 1.1
ULC_ECO_CHECK_LIST = check-abstract check-abstract-cases measure measure-cases clock-report clock-report-cases \
  scan-shift scan-shift-cases xcheck xcheck-cases

eco-signoff: eco-final
	status=0; \
	$(ULC_ECO_MAKE) views || status=1; \
	signoff run signoff/ulc_slice_saturated.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(ULC_ECO_SIGNOFF) || status=1; \
	ULC_CHAIN_PINS=$(ULC_BASE_BUILD)/chain_pins.csv $(ULC_ECO_MAKE) ULC_DESIGN=eco/design.json \
	  ULC_CHECK_NETLIST=$(ULC_ECO_BUILD)/6_final.v $(ULC_ECO_CHECK_LIST) || status=1; \
	exit $$status

endif
