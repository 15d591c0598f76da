ULC_ROOT ?= $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
ULC_BUILD ?= $(ULC_ROOT)/build/ulc_slice
ULC_RTL_FILES ?= $(sort $(wildcard $(ULC_ROOT)/rtl/*.sv))

# outline in um (width height), fixed at RTL freeze from the synthesized area of 7,854 um2 of
# cells and 9,831 um2 of macros at 52% utilization and about 1.6:1
ULC_CORE_SIZE ?= 233.28 146.88

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export NUM_CORES := 8
export ULC_MIN_LAYER := M2
export ULC_MAX_LAYER := M7
export ULC_BUILD
export ULC_CORE_SIZE

# cell padding in sites on each side: in global placement, and in every legalization from
# placement on. Without it the placer packed the ends of the north lane region to 95-100%, and
# the routers' overflow and last markers stayed there (run 07).
export ULC_GPL_PAD ?= 2
export ULC_DPL_PAD ?= 1
# the detailed router's last round
export ULC_DRT_ITERS ?= 30
export ULC_ECO_ROUTE ?= full
# clock tree balancing on global routes
export ULC_CLOCK_BALANCE ?= 0
export ULC_NETLIST = $(ULC_BUILD)/synth/1_synth.v
export ULC_SDC = $(ULC_ROOT)/constraints/func.sdc
export QT_QPA_PLATFORM = offscreen

ULC_OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
ULC_FLOW_TCL = $(addprefix $(ULC_ROOT)/flow/,libraries.tcl settings.tcl units.tcl)

# the platform overwrites DONT_USE_CELLS from the design config, so the list goes on make's
# command line. DFFHQx4 is added because it has no scan twin.
ULC_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# each stamp holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so a stage reruns on a change of content and never on a touch.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: synth floorplan scan pdn place cts global-route route eco slew-repair vt-swap final gds check-floorplan check-floorplan-cases ulc-force

$(ULC_BUILD)/stamps/synth: ulc-force
	$(call content_stamp,$@,$(ULC_RTL_FILES) $(ULC_ROOT)/flow/config.mk,$(ULC_DONT_USE))

$(ULC_BUILD)/stamps/floorplan: ulc-force $(ULC_NETLIST)
	$(call content_stamp,$@,$(ULC_NETLIST) $(ULC_ROOT)/flow/floorplan.tcl $(ULC_FLOW_TCL) $(ULC_SDC),$(ULC_CORE_SIZE))

$(ULC_BUILD)/stamps/scan: ulc-force
	$(call content_stamp,$@,$(ULC_ROOT)/flow/scan_swap.tcl $(ULC_FLOW_TCL))

$(ULC_BUILD)/stamps/pdn: ulc-force
	$(call content_stamp,$@,$(ULC_ROOT)/flow/pdn.tcl $(ULC_FLOW_TCL))

$(ULC_BUILD)/stamps/place: ulc-force
	$(call content_stamp,$@,$(addprefix $(ULC_ROOT)/flow/,place.tcl legalize.tcl scan_stitch.tcl scan_order.tcl picture.py) $(ULC_FLOW_TCL) $(ULC_SDC),$(ULC_GPL_PAD) $(ULC_DPL_PAD))

$(ULC_BUILD)/stamps/cts: ulc-force
	$(call content_stamp,$@,$(addprefix $(ULC_ROOT)/flow/,cts.tcl clock_balance.tcl legalize.tcl port_clock.tcl scan_order.tcl) $(ULC_FLOW_TCL) $(ULC_SDC),$(ULC_DPL_PAD) $(ULC_CLOCK_BALANCE))

$(ULC_BUILD)/stamps/global_route: ulc-force
	$(call content_stamp,$@,$(addprefix $(ULC_ROOT)/flow/,global_route.tcl legalize.tcl) $(ULC_FLOW_TCL) $(ULC_SDC),$(ULC_DPL_PAD))

$(ULC_BUILD)/stamps/global_route_hold: ulc-force
	$(call content_stamp,$@,$(addprefix $(ULC_ROOT)/flow/,global_route_hold.tcl legalize.tcl) $(ULC_FLOW_TCL) $(ULC_SDC),$(ULC_DPL_PAD))

$(ULC_BUILD)/stamps/route: ulc-force
	$(call content_stamp,$@,$(ULC_ROOT)/flow/detail_route.tcl $(ULC_FLOW_TCL),$(ULC_DRT_ITERS))

$(ULC_BUILD)/stamps/extract: ulc-force
	$(call content_stamp,$@,$(ULC_ROOT)/flow/extract.tcl $(ULC_FLOW_TCL))

$(ULC_BUILD)/stamps/eco: ulc-force
	$(call content_stamp,$@,$(addprefix $(ULC_ROOT)/flow/,eco.tcl legalize.tcl port_clock.tcl) $(ULC_FLOW_TCL) $(ULC_SDC),$(ULC_DPL_PAD) $(ULC_DRT_ITERS) $(ULC_ECO_ROUTE))

$(ULC_BUILD)/stamps/slew_repair: ulc-force
	$(call content_stamp,$@,$(addprefix $(ULC_ROOT)/flow/,slew_repair.tcl legalize.tcl) $(ULC_FLOW_TCL) $(ULC_SDC),$(ULC_DPL_PAD) $(ULC_DRT_ITERS))

$(ULC_BUILD)/stamps/vt_swap: ulc-force
	$(call content_stamp,$@,$(ULC_ROOT)/flow/vt_swap.tcl $(ULC_FLOW_TCL) $(ULC_SDC))

$(ULC_BUILD)/stamps/final: ulc-force
	$(call content_stamp,$@,$(ULC_ROOT)/flow/final.tcl $(ULC_FLOW_TCL) $(ULC_SDC),$(ULC_FINAL_SOURCE))

$(ULC_BUILD)/stamps/report: ulc-force
	$(call content_stamp,$@,$(ULC_ROOT)/flow/report.tcl $(ULC_FLOW_TCL) $(ULC_SDC))

# synthesis
synth: $(ULC_NETLIST)

$(ULC_NETLIST): $(ULC_BUILD)/stamps/synth
	rm -rf $(ULC_BUILD)/synth/results $(ULC_BUILD)/synth/objects
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ULC_ROOT)/flow/config.mk \
	  WORK_HOME=$(ULC_BUILD)/synth FLOW_VARIANT=base NUM_CORES=$(NUM_CORES) \
	  ULC_ROOT=$(ULC_ROOT) ULC_RTL_FILES="$(ULC_RTL_FILES)" DONT_USE_CELLS="$(ULC_DONT_USE)" synth
	cp $(ULC_BUILD)/synth/results/asap7/ulc_slice/base/1_2_yosys.v $@

# floorplan, scan flops, power grid
floorplan: $(ULC_BUILD)/2_floorplan.odb

$(ULC_BUILD)/2_floorplan.odb: $(ULC_BUILD)/stamps/floorplan
	@mkdir -p $(ULC_BUILD)/logs
	$(ULC_OPENROAD) $(ULC_ROOT)/flow/floorplan.tcl > $(ULC_BUILD)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $(ULC_BUILD)/logs/2_floorplan.log; exit 1; }

scan: $(ULC_BUILD)/2_scan.odb

$(ULC_BUILD)/2_scan.odb: $(ULC_BUILD)/2_floorplan.odb $(ULC_BUILD)/stamps/scan
	$(ULC_OPENROAD) $(ULC_ROOT)/flow/scan_swap.tcl > $(ULC_BUILD)/logs/2_scan.log 2>&1 \
	  || { tail -20 $(ULC_BUILD)/logs/2_scan.log; exit 1; }

pdn: $(ULC_BUILD)/3_pdn.odb

$(ULC_BUILD)/3_pdn.odb: $(ULC_BUILD)/2_scan.odb $(ULC_BUILD)/stamps/pdn
	$(ULC_OPENROAD) $(ULC_ROOT)/flow/pdn.tcl > $(ULC_BUILD)/logs/3_pdn.log 2>&1 \
	  || { tail -20 $(ULC_BUILD)/logs/3_pdn.log; exit 1; }

# placement and its timing report
place: $(ULC_BUILD)/4_place.odb $(ULC_BUILD)/reports/4_place.rpt

$(ULC_BUILD)/4_place.odb: $(ULC_BUILD)/3_pdn.odb $(ULC_BUILD)/stamps/place
	$(ULC_OPENROAD) $(ULC_ROOT)/flow/place.tcl > $(ULC_BUILD)/logs/4_place.log 2>&1 \
	  || { tail -20 $(ULC_BUILD)/logs/4_place.log; exit 1; }

# stage reports
$(ULC_BUILD)/reports/%.rpt: $(ULC_BUILD)/%.odb $(ULC_BUILD)/stamps/report
	@mkdir -p $(ULC_BUILD)/reports
	ULC_STAGE=$* $(ULC_OPENROAD) $(ULC_ROOT)/flow/report.tcl > $(ULC_BUILD)/logs/$*_report.log 2>&1 \
	  || { tail -20 $(ULC_BUILD)/logs/$*_report.log; exit 1; }
	cat $(ULC_BUILD)/reports/$*_summary.txt

# clock tree, routing, fill and stream-out
cts: $(ULC_BUILD)/5_cts.odb $(ULC_BUILD)/reports/5_cts.rpt

$(ULC_BUILD)/5_cts.odb: $(ULC_BUILD)/4_place.odb $(ULC_BUILD)/stamps/cts
	$(ULC_OPENROAD) $(ULC_ROOT)/flow/cts.tcl > $(ULC_BUILD)/logs/5_cts.log 2>&1 \
	  || { tail -20 $(ULC_BUILD)/logs/5_cts.log; exit 1; }

global-route: $(ULC_BUILD)/5_grt.odb $(ULC_BUILD)/reports/5_grt.rpt

# setup repair on global routes, then hold repair on their parasitics and the last global route
$(ULC_BUILD)/5_grt_setup.odb: $(ULC_BUILD)/5_cts.odb $(ULC_BUILD)/stamps/global_route
	$(ULC_OPENROAD) $(ULC_ROOT)/flow/global_route.tcl > $(ULC_BUILD)/logs/5_grt.log 2>&1 \
	  || { tail -20 $(ULC_BUILD)/logs/5_grt.log; exit 1; }

$(ULC_BUILD)/5_grt.odb: $(ULC_BUILD)/5_grt_setup.odb $(ULC_BUILD)/stamps/global_route_hold
	$(ULC_OPENROAD) $(ULC_ROOT)/flow/global_route_hold.tcl > $(ULC_BUILD)/logs/5_grt_hold.log 2>&1 \
	  || { tail -20 $(ULC_BUILD)/logs/5_grt_hold.log; exit 1; }

route: $(ULC_BUILD)/5_route.odb $(ULC_BUILD)/reports/5_route.rpt

$(ULC_BUILD)/5_route.odb: $(ULC_BUILD)/5_grt.odb $(ULC_BUILD)/stamps/route
	$(ULC_OPENROAD) $(ULC_ROOT)/flow/detail_route.tcl > $(ULC_BUILD)/logs/5_route.log 2>&1 \
	  || { tail -20 $(ULC_BUILD)/logs/5_route.log; exit 1; }

# timing repair on the routed block, with extracted parasitics
eco: $(ULC_BUILD)/5_eco.odb $(ULC_BUILD)/reports/5_eco.rpt

$(ULC_BUILD)/%.spef: $(ULC_BUILD)/%.odb $(ULC_BUILD)/stamps/extract
	ULC_EXTRACT_SOURCE=$* $(ULC_OPENROAD) $(ULC_ROOT)/flow/extract.tcl > $(ULC_BUILD)/logs/$*_extract.log 2>&1 \
	  || { tail -20 $(ULC_BUILD)/logs/$*_extract.log; exit 1; }

# routed stages are reported on their SPEF
$(ULC_BUILD)/reports/5_route.rpt: $(ULC_BUILD)/5_route.spef
$(ULC_BUILD)/reports/5_eco.rpt: $(ULC_BUILD)/5_eco.spef
$(ULC_BUILD)/reports/5_slew.rpt: $(ULC_BUILD)/5_slew.spef
$(ULC_BUILD)/reports/5_vt.rpt: $(ULC_BUILD)/5_vt.spef
$(ULC_BUILD)/reports/6_final.rpt: $(ULC_BUILD)/$(ULC_FINAL_SOURCE).spef

$(ULC_BUILD)/5_eco.odb: $(ULC_BUILD)/5_route.odb $(ULC_BUILD)/5_route.spef $(ULC_BUILD)/stamps/eco
	$(ULC_OPENROAD) $(ULC_ROOT)/flow/eco.tcl > $(ULC_BUILD)/logs/5_eco.log 2>&1 \
	  || { tail -20 $(ULC_BUILD)/logs/5_eco.log; exit 1; }

# slew repair of the nets that the repair stage's new route left slow, with a route of the
# changed nets alone
slew-repair: $(ULC_BUILD)/5_slew.odb $(ULC_BUILD)/reports/5_slew.rpt

$(ULC_BUILD)/5_slew.odb: $(ULC_BUILD)/5_eco.odb $(ULC_BUILD)/5_eco.spef $(ULC_BUILD)/stamps/slew_repair
	$(ULC_OPENROAD) $(ULC_ROOT)/flow/slew_repair.tcl > $(ULC_BUILD)/logs/5_slew.log 2>&1 \
	  || { tail -20 $(ULC_BUILD)/logs/5_slew.log; exit 1; }

# Vt swaps on the repaired block's SPEF, with no change of wires
vt-swap: $(ULC_BUILD)/5_vt.odb $(ULC_BUILD)/reports/5_vt.rpt

$(ULC_BUILD)/5_vt.odb: $(ULC_BUILD)/5_slew.odb $(ULC_BUILD)/5_slew.spef $(ULC_BUILD)/stamps/vt_swap
	ULC_VT_STEP=choose $(ULC_OPENROAD) $(ULC_ROOT)/flow/vt_swap.tcl > $(ULC_BUILD)/logs/5_vt_choose.log 2>&1 \
	  || { tail -20 $(ULC_BUILD)/logs/5_vt_choose.log; exit 1; }
	ULC_VT_STEP=apply $(ULC_OPENROAD) $(ULC_ROOT)/flow/vt_swap.tcl > $(ULC_BUILD)/logs/5_vt.log 2>&1 \
	  || { tail -20 $(ULC_BUILD)/logs/5_vt.log; exit 1; }

# Fill normally follows the Vt swaps. ULC_FINAL_SOURCE = 5_route takes the routed block as it
# is, for a first look at sign-off before the repair has run.
export ULC_FINAL_SOURCE ?= 5_vt

final: $(ULC_BUILD)/6_final.odb

$(ULC_BUILD)/6_final.odb: $(ULC_BUILD)/$(ULC_FINAL_SOURCE).odb $(ULC_BUILD)/stamps/final
	$(ULC_OPENROAD) $(ULC_ROOT)/flow/final.tcl > $(ULC_BUILD)/logs/6_final.log 2>&1 \
	  || { tail -20 $(ULC_BUILD)/logs/6_final.log; exit 1; }

# The stream-out merges the kit's cell layouts into the routed DEF. The SRAMs are abstracts
# without layout, so their cells are allowed to stay empty.
ULC_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
ULC_CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

gds: $(ULC_BUILD)/6_final.gds

$(ULC_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(ULC_LEFS) --reference-dir $(ULC_BUILD)

$(ULC_BUILD)/6_final.gds: $(ULC_BUILD)/6_final.odb $(ULC_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=ulc_slice -rd in_def=$(ULC_BUILD)/6_final.def \
	  -rd in_files="$(ULC_CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(ULC_BUILD)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(ULC_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(ULC_BUILD)/logs/6_gds.log; exit 1; }

# floorplan check
check-floorplan: $(ULC_BUILD)/4_place.odb
	ULC_DATABASE=$< $(ULC_OPENROAD) $(ULC_ROOT)/scripts/check_floorplan.tcl

# the check must fail on a database with one macro mirrored.
check-floorplan-cases: $(ULC_BUILD)/4_place.odb
	@mkdir -p $(ULC_BUILD)/cases
	ULC_DATABASE=$< ULC_CASE=$(ULC_BUILD)/cases/flipped_macro.odb \
	  $(ULC_OPENROAD) $(ULC_ROOT)/tests/cases/flipped_macro.tcl
	if ULC_DATABASE=$(ULC_BUILD)/cases/flipped_macro.odb \
	  $(ULC_OPENROAD) $(ULC_ROOT)/scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed a mirrored macro"; exit 1; \
	else echo "check_floorplan rejected the mirrored macro, as it must"; fi
