ULC_CHECKS ?= $(ULC_ROOT)/build/own
# the netlist under check, for the routed block $(ULC_BUILD)/6_final.v
ULC_CHECK_NETLIST ?= $(ULC_CHECKS)/4_place.v
ULC_CHECK_CELLS = $(addprefix $(ULC_CHECKS)/cells/,asap7.v fakeram_256x64.v fakeram_256x128.v)
ULC_CHECK_ENV = ULC_CELLS=$(ULC_CHECKS)/cells ULC_WORK=$(ULC_CHECKS)/work
ULC_KIT_CELLS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)) \
  $(PLATFORM_DIR)/verilog/stdcell/empty.v

.PHONY: scan-shift scan-shift-cases xcheck xcheck-cases ulc-check-force

# run-time cell models
# The kit names its models _R, so each one is copied once for LVT and once for SLVT. The kit's
# guards keep the repeated UDPs to one definition.
$(ULC_CHECKS)/cells/asap7.v: $(ULC_KIT_CELLS)
	@mkdir -p $(dir $@)
	for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $^; done > $@

# The kit's SRAM models OR a write into the old word, and Icarus cannot parse their specify
# blocks, so the copy writes the word and drops the timing.
$(ULC_CHECKS)/cells/fakeram_%.v: $(PLATFORM_DIR)/verilog/fakeram_%.v
	@mkdir -p $(dir $@)
	sed -e 's/(wd_in) | (mem\[addr_in\])/wd_in/' -e '/^ *specify/,/^ *endspecify/d' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# netlist of a flow database
# The database is not a prerequisite, because its rule would run the flow. The netlist is written
# again whenever the database is newer.
$(ULC_CHECKS)/%.v: ulc-check-force
	@test -f $(ULC_BUILD)/$*.odb || { echo "no database $(ULC_BUILD)/$*.odb"; exit 1; }
	@mkdir -p $(dir $@)
	if [ ! -f $@ ] || [ $(ULC_BUILD)/$*.odb -nt $@ ]; then \
	  ULC_DATABASE=$(ULC_BUILD)/$*.odb ULC_CHECK_NETLIST=$@ openroad -no_init -threads 1 -exit \
	    $(ULC_ROOT)/scripts/scan_shift_netlist.tcl > $(ULC_CHECKS)/$*.netlist.log 2>&1 \
	    || { tail -20 $(ULC_CHECKS)/$*.netlist.log; rm -f $@; exit 1; }; \
	fi

# a case must fail, and on the line that names its fault
define check_rejects
	if $(ULC_CHECK_ENV) $(ULC_ROOT)/scripts/$(1) $(ULC_CHECKS)/cases/$(2).v > $(ULC_CHECKS)/cases/$(2).out; then \
	  cat $(ULC_CHECKS)/cases/$(2).out; echo "$(1) passed the $(2) case"; exit 1; fi
	cat $(ULC_CHECKS)/cases/$(2).out
	grep -q '$(3)' $(ULC_CHECKS)/cases/$(2).out \
	  || { echo "$(1) failed the $(2) case without the line '$(3)'"; exit 1; }
	@echo "$(1) rejected the $(2) case, as it must"
endef

# scan shift
scan-shift: $(ULC_CHECK_CELLS) $(ULC_CHECK_NETLIST)
	$(ULC_CHECK_ENV) $(ULC_ROOT)/scripts/scan_shift.sh $(ULC_CHECK_NETLIST)

scan-shift-cases: $(ULC_CHECK_CELLS) $(ULC_CHECK_NETLIST)
	@mkdir -p $(ULC_CHECKS)/cases
	python3 $(ULC_ROOT)/tests/cases/netlist_case.py scan_cross $(ULC_CHECK_NETLIST) $(ULC_CHECKS)/cases/scan_cross.v
	$(call check_rejects,scan_shift.sh,scan_cross,^chain 7 hclk: .*FAIL)
	python3 $(ULC_ROOT)/tests/cases/netlist_case.py scan_cut $(ULC_CHECK_NETLIST) $(ULC_CHECKS)/cases/scan_cut.v
	$(call check_rejects,scan_shift.sh,scan_cut,^chain 3 clk: .*FAIL)

# four-state reset, on the RTL and on the netlist
xcheck: $(ULC_CHECK_CELLS) $(ULC_CHECK_NETLIST)
	$(ULC_CHECK_ENV) $(ULC_ROOT)/scripts/xcheck.sh rtl; rtl=$$?; \
	$(ULC_CHECK_ENV) $(ULC_ROOT)/scripts/xcheck.sh $(ULC_CHECK_NETLIST); netlist=$$?; \
	[ $$rtl -eq 0 ] && [ $$netlist -eq 0 ]

xcheck-cases: $(ULC_CHECK_CELLS) $(ULC_CHECK_NETLIST)
	@mkdir -p $(ULC_CHECKS)/cases
	python3 $(ULC_ROOT)/tests/cases/netlist_case.py unreset $(ULC_CHECK_NETLIST) $(ULC_CHECKS)/cases/unreset.v
	$(call check_rejects,xcheck.sh,unreset,^hreadyout: FAIL)
