# SOURCES
# The views come from the routed databases of both levels. make handoff brings the flows up to date
# first. With HANDOFF_FLOW empty the databases are taken as they stand, and no flow stage starts.
HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_KIT = $(FLOW_HOME)/platforms/asap7
HANDOFF_LEVELS := tlb_bank fleabane_tlb
HANDOFF_CORNERS := ss tt ff
HANDOFF_TOLERANCE := 5.0

# The manifest opens with the release that the views belong to.
HANDOFF_RELEASE := 2.2
HANDOFF_FLOW ?= bank-final top-final
handoff_source = build/$(1)

# Each stamp holds the content hashes of a level's final files and changes only with them. A
# missing file fails here. The stamps are also kept under make -n, so that a dry run lists only the
# views whose sources have changed.
HANDOFF_STAMP_tlb_bank := $(addprefix build/tlb_bank/,final.odb final.def final.v final.spef final.gds \
	tlb_bank.lef tlb_bank_ss.lib tlb_bank_tt.lib tlb_bank_ff.lib)
HANDOFF_STAMP_fleabane_tlb := $(addprefix $(call handoff_source,fleabane_tlb)/,final.odb final.def final.v final.spef \
	final.gds)

$(HANDOFF_WORK)/%.stamp: handoff-always
	+mkdir -p $(@D)
	+sha256sum $(HANDOFF_STAMP_$*) > $@.new
	+if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

HANDOFF_BANK_STAMP := $(HANDOFF_WORK)/tlb_bank.stamp
HANDOFF_TOP_STAMP := $(HANDOFF_WORK)/fleabane_tlb.stamp

# A failed step prints the end of its log and removes its target.
define handoff_run
	mkdir -p $(HANDOFF_WORK) $(@D)
	$(1) > $(HANDOFF_WORK)/$(2).log 2>&1 || (rm -f $@; tail -30 $(HANDOFF_WORK)/$(2).log; exit 1)
endef

handoff_env = HANDOFF_LEVEL=$(1) HANDOFF_VIEWS=$(HANDOFF) BLOCK_BUILD=$(call handoff_source,$(1)) BLOCK_FLOW=flow/$(1) \
	BANK_BUILD=build/tlb_bank

# COPIES
# GDS, netlists, the slow corner's SPEF and the partition's abstract and timing views are the flow's.
$(HANDOFF)/gds/%.gds: $(HANDOFF_WORK)/%.stamp
	mkdir -p $(@D)
	cp $(call handoff_source,$*)/final.gds $@

$(HANDOFF)/verilog/%.v: $(HANDOFF_WORK)/%.stamp
	mkdir -p $(@D)
	cp $(call handoff_source,$*)/final.v $@

$(HANDOFF)/spef/%_ss.spef: $(HANDOFF_WORK)/%.stamp
	mkdir -p $(@D)
	cp $(call handoff_source,$*)/final.spef $@

$(HANDOFF)/lef/tlb_bank.lef: $(HANDOFF_BANK_STAMP)
	mkdir -p $(@D)
	cp build/tlb_bank/tlb_bank.lef $@

$(HANDOFF)/lib/tlb_bank_%.lib: $(HANDOFF_BANK_STAMP)
	mkdir -p $(@D)
	cp build/tlb_bank/tlb_bank_$*.lib $@

# TOP VIEWS
# One session for each corner, with that corner's libraries and partition view alone.
$(HANDOFF)/lib/fleabane_tlb_%.lib: $(HANDOFF_TOP_STAMP) $(HANDOFF_BANK_STAMP) \
		$(call sources,scripts/handoff_views.tcl constraints/fleabane_tlb_func.sdc flow/fleabane_tlb/setup.tcl)
	mkdir -p $(HANDOFF)/lef
	$(call handoff_run,$(call handoff_env,fleabane_tlb) HANDOFF_STEP=model CORNER=$* \
		$(PNR) scripts/handoff_views.tcl,model_fleabane_tlb_$*)

$(HANDOFF)/lef/fleabane_tlb.lef: $(HANDOFF)/lib/fleabane_tlb_ss.lib ;

# FAST CORNER PARASITICS
$(HANDOFF)/spef/%_ff.spef: $(HANDOFF_WORK)/%.stamp $(HANDOFF_BANK_STAMP) $(call sources,scripts/handoff_views.tcl flow/%/setup.tcl)
	$(call handoff_run,$(call handoff_env,$*) HANDOFF_STEP=spef CORNER=ff $(PNR) scripts/handoff_views.tcl,spef_$*_ff)

# CONSTRAINTS
$(HANDOFF)/sdc/%_func.sdc $(HANDOFF)/sdc/%_shift.sdc: $(HANDOFF_WORK)/%.stamp $(HANDOFF_BANK_STAMP) \
		$(call sources,scripts/handoff_views.tcl constraints/%_func.sdc constraints/%_shift.sdc flow/%/setup.tcl)
	$(call handoff_run,$(call handoff_env,$*) HANDOFF_STEP=sdc CORNERS="ss ff" $(PNR) scripts/handoff_views.tcl,sdc_$*)

# PARTITION BUDGETS
$(HANDOFF)/budgets/tlb_bank_budgets.csv: $(HANDOFF)/lef/tlb_bank.lef \
		$(call sources,constraints/tlb_bank_func.sdc doc/specification.rst scripts/handoff_budgets.tcl)
	$(call handoff_run,tclsh scripts/handoff_budgets.tcl -lef $< -sdc constraints/tlb_bank_func.sdc \
		-spec doc/specification.rst -out $@,budgets)

# CLOCK TABLE
# The measurement runs in a folder of its own, on the same databases.
HANDOFF_CLOCK := $(foreach corner,ss ff,$(foreach type,csv rpt,$(HANDOFF)/clock/clock_$(corner).$(type)))

$(HANDOFF_CLOCK) &: $(HANDOFF_BANK_STAMP) $(HANDOFF_TOP_STAMP) $(call sources,scripts/flat_timing.tcl scripts/clock_table.tcl)
	mkdir -p $(HANDOFF)/clock $(HANDOFF_WORK)
	$(MAKE) --no-print-directory clock-table MEASURE_BUILD=$(HANDOFF_WORK)/measure \
		MEASURE_BANK_DB=$(call handoff_source,tlb_bank)/final.odb MEASURE_TOP_DB=$(call handoff_source,fleabane_tlb)/final.odb \
		> $(HANDOFF_WORK)/clock_table.log 2>&1 || (tail -30 $(HANDOFF_WORK)/clock_table.log; exit 1)
	cp $(foreach corner,ss ff,$(foreach type,csv rpt,$(HANDOFF_WORK)/measure/clock_$(corner).$(type))) $(HANDOFF)/clock/

# VIEWS
HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/gds/$(level).gds $(HANDOFF)/lef/$(level).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(level)_$(corner).lib) $(HANDOFF)/verilog/$(level).v \
	$(foreach corner,ss ff,$(HANDOFF)/spef/$(level)_$(corner).spef) \
	$(foreach mode,func shift,$(HANDOFF)/sdc/$(level)_$(mode).sdc)) \
	$(HANDOFF)/budgets/tlb_bank_budgets.csv $(HANDOFF_CLOCK)

# LEF AGAINST GDS
# Each abstract must give the GDS outline, every labelled pin on its layer and an obstruction over
# every metal layer that the GDS draws.
handoff_lef_gds = CHECK_CELL=$(strip $(1)) CHECK_LEF=$(strip $(2)) CHECK_GDS=$(strip $(3)) CHECK_REPORT=$(strip $(4)) \
	CHECK_TECH=$(HANDOFF_KIT)/KLayout/asap7.lyt klayout -zz -r scripts/handoff_lef_gds.py

$(HANDOFF)/checks/lef_gds_%.txt: $(HANDOFF)/lef/%.lef $(HANDOFF)/gds/%.gds $(call sources,scripts/handoff_lef_gds.py)
	$(call handoff_run,$(call handoff_lef_gds,$*,$<,$(HANDOFF)/gds/$*.gds,$@),lef_gds_$*)

# LIBERTY AGAINST LAYOUT
# Every port's setup and hold slack against the clock port, on the handed-off netlist and SPEF (flat
# across both levels at the top) and on the Liberty view, at each corner. The typical corner is timed
# on the slow corner's SPEF, since ASAP7 has one set of extraction rules. The layout side also reads
# every SPEF back and fails on a loaded driver without parasitics, and reads the handed-off
# constraints of both modes back.
handoff_timing = HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_SIDE=$(3) HANDOFF_VIEWS=$(4) \
	HANDOFF_LIB=$(4)/lib/$(1)_$(2).lib $(PNR) scripts/handoff_timing.tcl

handoff_spef_corner = $(if $(filter tt,$(1)),ss,$(1))

define handoff_timing_rules
$(HANDOFF)/checks/timing_$(1)_$(2)_layout.csv: $(HANDOFF)/verilog/$(1).v $(HANDOFF)/spef/$(1)_$(call handoff_spef_corner,$(2)).spef \
		$(if $(filter fleabane_tlb,$(1)),$(HANDOFF)/verilog/tlb_bank.v $(HANDOFF)/spef/tlb_bank_$(call handoff_spef_corner,$(2)).spef) \
		$(HANDOFF)/sdc/$(1)_func.sdc $(HANDOFF)/sdc/$(1)_shift.sdc $(call sources,scripts/handoff_timing.tcl)
	$$(call handoff_run,$$(call handoff_timing,$(1),$(2),layout,$(HANDOFF)),timing_$(1)_$(2)_layout)

$(HANDOFF)/checks/timing_$(1)_$(2)_view.csv: $(HANDOFF)/lib/$(1)_$(2).lib $(HANDOFF)/verilog/$(1).v \
		$(call sources,scripts/handoff_timing.tcl)
	$$(call handoff_run,$$(call handoff_timing,$(1),$(2),view,$(HANDOFF)),timing_$(1)_$(2)_view)

$(HANDOFF)/checks/liberty_$(1)_$(2).csv: $(HANDOFF)/checks/timing_$(1)_$(2)_layout.csv \
		$(HANDOFF)/checks/timing_$(1)_$(2)_view.csv $(call sources,scripts/handoff_compare.tcl)
	$$(call handoff_run,tclsh scripts/handoff_compare.tcl -layout $$(word 1,$$^) -view $$(word 2,$$^) \
		-tolerance $(HANDOFF_TOLERANCE) -name "$(1) $(2)" -out $$@,liberty_$(1)_$(2))
	tail -1 $(HANDOFF_WORK)/liberty_$(1)_$(2).log
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_timing_rules,$(level),$(corner)))))

# NETLIST AGAINST RTL
# The equivalence check of both levels runs in a folder of its own, on the same final databases. Each
# level is proved against the RTL of its design file.

# The RTL is stamped by content, so that the proof runs again only when a design file or its RTL changes.
HANDOFF_STAMP_rtl = $(foreach design,$(HANDOFF_LEVELS),designs/$(design).json $(call check_files,$(design)))

$(HANDOFF)/checks/equiv.txt: $(HANDOFF_BANK_STAMP) $(HANDOFF_TOP_STAMP) $(HANDOFF_WORK)/rtl.stamp \
		$(call sources,tools/equiv/job.yaml.in)
	mkdir -p $(@D)
	$(MAKE) --no-print-directory equiv-bank equiv-top CHECK_BUILD=$(HANDOFF_WORK)/checks \
		> $(HANDOFF_WORK)/equiv.log 2>&1 || (rm -f $@; tail -30 $(HANDOFF_WORK)/equiv.log; exit 1)
	grep -H 'Verdict' $(foreach design,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/checks/equiv/$(design)/run.log) > $@

# The handed-off netlist keeps the taps, which the proved one leaves out. Apart from them both must
# hold the same cells and connections.
handoff_same_netlist = python3 scripts/handoff_same_netlist.py $(2) $(3) --top $(1)

$(HANDOFF)/checks/netlist_%.txt: $(HANDOFF)/verilog/%.v $(HANDOFF)/checks/equiv.txt $(call sources,scripts/handoff_same_netlist.py)
	$(call handoff_run,$(call handoff_same_netlist,$*,$<,$(HANDOFF_WORK)/checks/equiv/$*/netlist.v),netlist_$*)
	cp $(HANDOFF_WORK)/netlist_$*.log $@

HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/checks/lef_gds_$(level).txt \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/checks/liberty_$(level)_$(corner).csv) \
	$(HANDOFF)/checks/netlist_$(level).txt) $(HANDOFF)/checks/equiv.txt

# MANIFEST
# The release and the build folder and design file of each level, then every view and check record
# with its size in bytes and SHA-256.
$(HANDOFF_WORK)/release.txt: handoff-always
	+mkdir -p $(@D)
	+printf '%s\n' "release $(HANDOFF_RELEASE)" $(foreach level,fleabane_tlb tlb_bank,\
		"$(level) from $(call handoff_source,$(level)) with designs/$(level).json") > $@.new
	+if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF)/manifest.txt: $(HANDOFF_WORK)/release.txt $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	cp $< $@.new
	cd $(HANDOFF) && find gds lef lib verilog spef sdc budgets clock checks -type f | LC_ALL=C sort | \
		while read file; do echo "$$(stat -c %s $$file) $$(sha256sum $$file)"; done >> manifest.txt.new
	mv $@.new $@
	cat $<
	wc -l < $@

handoff: $(HANDOFF_FLOW)
	$(MAKE) --no-print-directory $(HANDOFF)/manifest.txt

# SELF-TEST
# Each own check must fail on a bad copy of a good input, on the item that the copy breaks. A copy
# that a case leaves unchanged fails the self-test.
HANDOFF_CASES := tests/cases/handoff
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest

# $(1) case name, $(2) command, $(3) pattern of the expected failure.
define handoff_case
	$(2) > $(HANDOFF_SELFTEST)/$(1).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "selftest $(1): the check passed a bad input"; exit 1; fi; \
	grep -q -- '$(3)' $(HANDOFF_SELFTEST)/$(1).log || \
		{ echo "selftest $(1): no failure matching '$(3)'"; tail -20 $(HANDOFF_SELFTEST)/$(1).log; exit 1; }; \
	echo "selftest $(1): failed as expected"
endef

# $(1) source, $(2) sed script, $(3) copy.
define handoff_bad_copy
	sed -f $(2) $(1) > $(3)
	! cmp -s $(1) $(3)
endef

handoff-selftest: $(HANDOFF)/lef/tlb_bank.lef $(HANDOFF)/gds/tlb_bank.gds $(HANDOFF)/verilog/tlb_bank.v \
		$(HANDOFF)/spef/tlb_bank_ss.spef $(HANDOFF)/sdc/tlb_bank_func.sdc \
		$(HANDOFF)/sdc/tlb_bank_shift.sdc $(HANDOFF)/checks/timing_tlb_bank_ss_layout.csv \
		$(HANDOFF)/checks/timing_tlb_bank_ff_view.csv
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	$(call handoff_bad_copy,$(HANDOFF)/lef/tlb_bank.lef,$(HANDOFF_CASES)/lef_drop_pin.sed,$(HANDOFF_SELFTEST)/drop_pin.lef)
	$(call handoff_case,lef_drop_pin,$(call handoff_lef_gds,tlb_bank,$(HANDOFF_SELFTEST)/drop_pin.lef,\
		$(HANDOFF)/gds/tlb_bank.gds,$(HANDOFF_SELFTEST)/drop_pin.txt),FAIL pin op_valid: labelled in the GDS)
	$(call handoff_bad_copy,$(HANDOFF)/lef/tlb_bank.lef,$(HANDOFF_CASES)/lef_pin_layer.sed,$(HANDOFF_SELFTEST)/pin_layer.lef)
	$(call handoff_case,lef_pin_layer,$(call handoff_lef_gds,tlb_bank,$(HANDOFF_SELFTEST)/pin_layer.lef,\
		$(HANDOFF)/gds/tlb_bank.gds,$(HANDOFF_SELFTEST)/pin_layer.txt),FAIL pin op_valid: LEF rectangle)
	$(call handoff_bad_copy,$(HANDOFF)/lef/tlb_bank.lef,$(HANDOFF_CASES)/lef_outline.sed,$(HANDOFF_SELFTEST)/outline.lef)
	$(call handoff_case,lef_outline,$(call handoff_lef_gds,tlb_bank,$(HANDOFF_SELFTEST)/outline.lef,\
		$(HANDOFF)/gds/tlb_bank.gds,$(HANDOFF_SELFTEST)/outline.txt),FAIL outline)
	$(call handoff_bad_copy,$(HANDOFF)/lef/tlb_bank.lef,$(HANDOFF_CASES)/lef_drop_obstruction.sed,$(HANDOFF_SELFTEST)/obstruction.lef)
	$(call handoff_case,lef_drop_obstruction,$(call handoff_lef_gds,tlb_bank,$(HANDOFF_SELFTEST)/obstruction.lef,\
		$(HANDOFF)/gds/tlb_bank.gds,$(HANDOFF_SELFTEST)/obstruction.txt),FAIL obstruction: M3)
	$(call handoff_case,liberty_corner,tclsh scripts/handoff_compare.tcl -layout $(HANDOFF)/checks/timing_tlb_bank_ss_layout.csv \
		-view $(HANDOFF)/checks/timing_tlb_bank_ff_view.csv -tolerance $(HANDOFF_TOLERANCE) -name "tlb_bank ss against ff" \
		-out $(HANDOFF_SELFTEST)/liberty_corner.csv,LIBERTY CHECK FAIL)
	for case in spef sdc; do \
		for folder in verilog spef sdc checks work; do mkdir -p $(HANDOFF_SELFTEST)/$$case/$$folder; done; \
		cp $(HANDOFF)/verilog/tlb_bank.v $(HANDOFF_SELFTEST)/$$case/verilog/; \
		cp $(HANDOFF)/spef/tlb_bank_ss.spef $(HANDOFF_SELFTEST)/$$case/spef/; \
		cp $(HANDOFF)/sdc/tlb_bank_func.sdc $(HANDOFF)/sdc/tlb_bank_shift.sdc $(HANDOFF_SELFTEST)/$$case/sdc/; \
	done
	$(call handoff_bad_copy,$(HANDOFF)/spef/tlb_bank_ss.spef,$(HANDOFF_CASES)/spef_drop_net.sed,$(HANDOFF_SELFTEST)/spef/spef/tlb_bank_ss.spef)
	$(call handoff_case,spef_drop_net,$(call handoff_timing,tlb_bank,ss,layout,$(HANDOFF_SELFTEST)/spef),loaded drivers without parasitics)
	$(call handoff_bad_copy,$(HANDOFF)/sdc/tlb_bank_func.sdc,$(HANDOFF_CASES)/sdc_reference_pin.sed,$(HANDOFF_SELFTEST)/sdc/sdc/tlb_bank_func.sdc)
	$(call handoff_case,sdc_reference_pin,$(call handoff_timing,tlb_bank,ss,layout,$(HANDOFF_SELFTEST)/sdc),does not read back)
	$(call handoff_bad_copy,$(HANDOFF)/verilog/tlb_bank.v,$(HANDOFF_CASES)/netlist_cut_output.sed,$(HANDOFF_SELFTEST)/cut_output.v)
	$(call handoff_case,netlist_cut_output,$(call handoff_same_netlist,tlb_bank,$(HANDOFF_SELFTEST)/cut_output.v,\
		$(HANDOFF)/verilog/tlb_bank.v),SAME NETLIST FAIL)
	$(call handoff_bad_copy,constraints/tlb_bank_func.sdc,$(HANDOFF_CASES)/sdc_drop_scan_out.sed,$(HANDOFF_SELFTEST)/no_scan_out.sdc)
	$(call handoff_case,budgets_missing,tclsh scripts/handoff_budgets.tcl -lef $(HANDOFF)/lef/tlb_bank.lef \
		-sdc $(HANDOFF_SELFTEST)/no_scan_out.sdc -spec doc/specification.rst -out $(HANDOFF_SELFTEST)/budgets.csv,no budget for)
	echo "selftest: every bad input failed"

.PHONY: handoff handoff-selftest handoff-always
