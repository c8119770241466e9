# STAGES
# Each level is measured at the latest stage that its flow has saved, with the SPEF written beside
# that database once routing gives one. Without it, the parasitics are estimated from the placement.
MEASURE_BUILD := build/measure
MEASURE_KIT = $(FLOW_HOME)/platforms/asap7
measure_stage = $(firstword $(wildcard $(addprefix build/$(1)/,final.odb 5_route.odb 4_cts.odb 3_place.odb)) \
	build/$(1)/3_place.odb)
MEASURE_BANK_DB ?= $(call measure_stage,tlb_bank)
MEASURE_TOP_DB ?= $(call measure_stage,fleabane_tlb)
MEASURE_BANK_SPEF ?= $(wildcard $(MEASURE_BANK_DB:.odb=.spef))
MEASURE_TOP_SPEF ?= $(wildcard $(MEASURE_TOP_DB:.odb=.spef))
MEASURE_BANK_DEF = $(MEASURE_BANK_DB:.odb=.def)
MEASURE_TOP_DEF = $(MEASURE_TOP_DB:.odb=.def)
MEASURE_BANK_LEF = $(patsubst %/,%,$(dir $(MEASURE_BANK_DB)))/tlb_bank.lef
MEASURE_CORNERS := ss ff
MEASURE_MODES := func shift
MEASURE_FLAT := $(foreach corner,$(MEASURE_CORNERS),$(foreach mode,$(MEASURE_MODES),$(MEASURE_BUILD)/flat_$(corner)_$(mode).rpt))

# Targets listed here may stand as NOT MEASURED without failing check-targets, for example
# "insertion skew_levels skew_partition" before the clock trees exist.
MEASURE_OPEN ?=

# A failed step prints the end of its log and removes its target, which may have been written
# before the failure.
define measure_run
	$(1) > $(MEASURE_BUILD)/$(2).log 2>&1 || (rm -f $@; tail -30 $(MEASURE_BUILD)/$(2).log; exit 1)
endef

# INPUT STAMPS
# The flow's databases are read as they stand, so measuring never starts a flow stage. Each stamp
# holds the content hashes of what it covers and changes only with them. A missing file is noted in
# the stamp and fails in the step that reads it. The stamps are also kept under make -n, so that a
# dry run lists only the steps whose databases have changed.
MEASURE_STAMP_bank_db = $(MEASURE_BANK_DB) $(MEASURE_BANK_SPEF)
MEASURE_STAMP_top_db = $(MEASURE_TOP_DB) $(MEASURE_TOP_SPEF)
MEASURE_STAMP_bank_def = $(MEASURE_BANK_DEF)
MEASURE_STAMP_top_def = $(MEASURE_TOP_DEF) $(MEASURE_BANK_LEF) $(MEASURE_SPARES_USED)

$(MEASURE_BUILD)/%.stamp: measure-always
	+mkdir -p $(@D)
	+sha256sum $(MEASURE_STAMP_$*) > $@.new 2>&1 || true
	+if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# LEVEL NETLISTS
$(MEASURE_BUILD)/tlb_bank.parasitics: $(MEASURE_BUILD)/bank_db.stamp $(call sources,flow/tlb_bank/setup.tcl scripts/flat_timing.tcl)
	$(call measure_run,FLAT_LEVEL=tlb_bank FLAT_DB=$(MEASURE_BANK_DB) FLAT_SPEF="$(MEASURE_BANK_SPEF)" MEASURE_BUILD=$(MEASURE_BUILD) \
		BLOCK_BUILD=$(patsubst %/,%,$(dir $(MEASURE_BANK_DB))) BLOCK_FLOW=flow/tlb_bank $(PNR) scripts/flat_timing.tcl,tlb_bank_netlist)

$(MEASURE_BUILD)/fleabane_tlb.parasitics: $(MEASURE_BUILD)/top_db.stamp $(MEASURE_BUILD)/bank_db.stamp \
		$(call sources,flow/fleabane_tlb/setup.tcl scripts/flat_timing.tcl)
	$(call measure_run,FLAT_LEVEL=fleabane_tlb FLAT_DB=$(MEASURE_TOP_DB) FLAT_SPEF="$(MEASURE_TOP_SPEF)" MEASURE_BUILD=$(MEASURE_BUILD) \
		BLOCK_BUILD=$(patsubst %/,%,$(dir $(MEASURE_TOP_DB))) BLOCK_FLOW=flow/fleabane_tlb BANK_BUILD=$(patsubst %/,%,$(dir $(MEASURE_BANK_DB))) \
		$(PNR) scripts/flat_timing.tcl,fleabane_tlb_netlist)

# FLAT TIMING
# One session for each corner and mode. The functional sessions also write the clock table and
# the partition ports' figures against their budgets.
$(MEASURE_BUILD)/flat_%.rpt: $(MEASURE_BUILD)/tlb_bank.parasitics $(MEASURE_BUILD)/fleabane_tlb.parasitics \
		$(call sources,constraints/fleabane_tlb_func.sdc constraints/fleabane_tlb_shift.sdc scripts/flat_timing.tcl \
		scripts/clock_table.tcl)
	$(call measure_run,FLAT_CORNER=$(word 1,$(subst _, ,$*)) FLAT_MODE=$(word 2,$(subst _, ,$*)) MEASURE_BUILD=$(MEASURE_BUILD) \
		$(PNR) scripts/flat_timing.tcl,flat_$*)

$(MEASURE_BUILD)/flat_%.csv: $(MEASURE_BUILD)/flat_%.rpt ;

$(MEASURE_BUILD)/clock_%.csv $(MEASURE_BUILD)/budget_%.csv: $(MEASURE_BUILD)/flat_%_func.rpt ;

flat-timing: $(MEASURE_FLAT)
	echo "corner,mode,scope,setup_wns_ps,setup_tns_ps,setup_endpoints,hold_wns_ps,hold_tns_ps,hold_endpoints" \
		> $(MEASURE_BUILD)/flat_timing.csv
	cat $(MEASURE_FLAT:.rpt=.csv) >> $(MEASURE_BUILD)/flat_timing.csv
	for report in $(MEASURE_FLAT); do sed -n '1,/^$$/p;/^scope/,/^$$/p' $$report; done

clock-table: $(foreach corner,$(MEASURE_CORNERS),$(MEASURE_BUILD)/clock_$(corner).csv)
	cat $(foreach corner,$(MEASURE_CORNERS),$(MEASURE_BUILD)/clock_$(corner).rpt)

# TARGETS
# Utilization and channels are judged by the floorplan check, whose log is read here.
MEASURE_LEFS = $(MEASURE_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(MEASURE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(MEASURE_KIT)/lef/fakeram7_64x256.lef

# The spares that a metal fix of the top used, listed by its stage. Empty for a layout without a fix.
MEASURE_SPARES_USED ?=

# Every item of the floorplan check must pass. A failed check prints its failing items and leaves its
# log as .failed.log in place of the target, so that the next run checks again.
define floorplan_log
	$(1) $(OPENROAD) scripts/check_floorplan.tcl > $@.new 2>&1; \
	status=$$?; failed=$(@:.log=.failed.log); \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $@.new || ! grep -q '^[0-9]* passed, 0 failed$$' $@.new; then \
		rm -f $@; mv $@.new $$failed; \
		echo "floorplan check failed (exit $$status), log in $$failed"; \
		grep '^FAIL' $$failed || tail -30 $$failed; \
		exit 1; \
	fi; \
	rm -f $$failed; mv $@.new $@
endef

$(MEASURE_BUILD)/floorplan_tlb_bank.log: $(MEASURE_BUILD)/bank_def.stamp \
		$(call sources,scripts/check_floorplan.tcl flow/tlb_bank/setup.tcl signoff/tlb_bank.limits.toml)
	$(call floorplan_log,CHECK_LEVEL=tlb_bank CHECK_DEF=$(MEASURE_BANK_DEF) CHECK_SETTINGS="flow/tlb_bank/setup.tcl")

$(MEASURE_BUILD)/floorplan_fleabane_tlb.log: $(MEASURE_BUILD)/top_def.stamp \
		$(call sources,scripts/check_floorplan.tcl flow/fleabane_tlb/setup.tcl signoff/fleabane_tlb.limits.toml)
	$(call floorplan_log,CHECK_LEVEL=fleabane_tlb CHECK_DEF=$(MEASURE_TOP_DEF) CHECK_SETTINGS="flow/fleabane_tlb/setup.tcl" \
		CHECK_LEFS=$(MEASURE_BANK_LEF) CHECK_SPARES_USED="$(MEASURE_SPARES_USED)")

# $(1) partition DEF, $(2) top DEF, $(3) floorplan logs, $(4) clock tables, $(5) flat timing tables,
# $(6) budget tables, $(7) targets expected open.
measure_targets = tclsh scripts/check_targets.tcl -bank_def $(1) -top_def $(2) $(addprefix -lef ,$(MEASURE_LEFS)) \
	$(addprefix -floorplan ,$(3)) $(addprefix -clock ,$(4)) $(addprefix -flat ,$(5)) $(addprefix -budget ,$(6)) \
	-bank_sdc constraints/tlb_bank_func.sdc -open "$(7)"

check-targets: $(MEASURE_BUILD)/floorplan_tlb_bank.log $(MEASURE_BUILD)/floorplan_fleabane_tlb.log $(MEASURE_FLAT) \
		$(call sources,constraints/tlb_bank_func.sdc)
	$(call measure_targets,$(MEASURE_BANK_DEF),$(MEASURE_TOP_DEF) -lef $(MEASURE_BANK_LEF),$(filter %.log,$^),\
		$(foreach corner,$(MEASURE_CORNERS),$(MEASURE_BUILD)/clock_$(corner).csv),$(MEASURE_FLAT:.rpt=.csv),\
		$(foreach corner,$(MEASURE_CORNERS),$(MEASURE_BUILD)/budget_$(corner).csv),$(MEASURE_OPEN)) \
		> $(MEASURE_BUILD)/targets.log 2>&1; \
	status=$$?; cat $(MEASURE_BUILD)/targets.log; exit $$status

# The bad partition has too many SLVT cells and hold buffers, the bad clock table too much insertion
# and skew, the bad flat table a failing partition context and the bad budget table a late input.
# The top's layout, the floorplan logs and the fast corner's tables are left out. Each item must
# fail on its own line.
MEASURE_CASES := tests/cases/measure
MEASURE_SELFTEST_ITEMS := "SLVT tlb_bank" "hold buffers tlb_bank" "SLVT fleabane_tlb" "utilization" "insertion ss" \
	"skew across levels ss" "skew within a partition ss" "clock table ff" "flat setup ss func" \
	"input budget max ss" "budget table ff"

check-targets-selftest:
	mkdir -p $(MEASURE_BUILD)
	$(call measure_targets,$(MEASURE_CASES)/bank_slvt.def,$(MEASURE_CASES)/no_such_top.def,,$(MEASURE_CASES)/clock_ss.csv,\
		$(MEASURE_CASES)/flat_ss_func.csv,$(MEASURE_CASES)/budget_ss.csv,) > $(MEASURE_BUILD)/selftest.log 2>&1; \
	status=$$?; cat $(MEASURE_BUILD)/selftest.log; \
	if [ $$status -eq 0 ]; then echo "selftest: the check passed a bad case"; exit 1; fi; \
	for item in $(MEASURE_SELFTEST_ITEMS); do \
		grep -q "^FAIL *$$item:" $(MEASURE_BUILD)/selftest.log || { echo "selftest: no failure of $$item"; exit 1; }; \
	done; \
	echo "selftest: every bad item failed"

# The routed top with one spare input moved off its tie must fail the rule that writes its floorplan
# log, in a measurement folder of its own. The rule is made twice, so that a failed log is seen not
# to stand as up to date.
MEASURE_SELFTEST_BUILD ?= build/measure_floorplan_selftest

check-targets-floorplan-selftest:
	mkdir -p $(MEASURE_SELFTEST_BUILD)/top
	SPARE_DEF=$(MEASURE_TOP_DEF) SPARE_LEFS=$(MEASURE_BANK_LEF) SPARE_EDIT=ties SPARE_OUT=$(MEASURE_SELFTEST_BUILD)/top/final.def \
		$(OPENROAD) tests/cases/floorplan/spare_edit.tcl > $(MEASURE_SELFTEST_BUILD)/edit.log 2>&1 || \
		{ echo "selftest: the edit failed"; tail -20 $(MEASURE_SELFTEST_BUILD)/edit.log; exit 1; }
	rm -f $(MEASURE_SELFTEST_BUILD)/floorplan_fleabane_tlb.log
	for attempt in 1 2; do \
		$(MAKE) --no-print-directory $(MEASURE_SELFTEST_BUILD)/floorplan_fleabane_tlb.log MEASURE_BUILD=$(MEASURE_SELFTEST_BUILD) \
			MEASURE_TOP_DB=$(MEASURE_SELFTEST_BUILD)/top/final.odb MEASURE_SPARES_USED= \
			> $(MEASURE_SELFTEST_BUILD)/make_$$attempt.log 2>&1; \
		status=$$?; cat $(MEASURE_SELFTEST_BUILD)/make_$$attempt.log; \
		if [ $$status -eq 0 ]; then echo "selftest: make $$attempt passed a bad layout"; exit 1; fi; \
		grep -q "^FAIL  spare ties:" $(MEASURE_SELFTEST_BUILD)/make_$$attempt.log || \
			{ echo "selftest: make $$attempt printed no failure of spare ties"; exit 1; }; \
		[ ! -e $(MEASURE_SELFTEST_BUILD)/floorplan_fleabane_tlb.log ] || \
			{ echo "selftest: make $$attempt left its failed log as the target"; exit 1; }; \
	done; \
	echo "selftest: the bad top failed its floorplan log at both makes"

# CELL CLASSES
# The placed cells of both levels, counted by the LEF class and pins of their masters and by the
# names that the flow's steps give the cells they insert.
cell-classes:
	mkdir -p $(MEASURE_BUILD)
	python3 scripts/cell_classes.py $(MEASURE_BANK_DEF) $(addprefix --lef ,$(MEASURE_LEFS)) \
		--csv $(MEASURE_BUILD)/cell_classes_tlb_bank.csv
	python3 scripts/cell_classes.py $(MEASURE_TOP_DEF) $(addprefix --lef ,$(MEASURE_LEFS) $(MEASURE_BANK_LEF)) \
		--csv $(MEASURE_BUILD)/cell_classes.csv $(addprefix --used ,$(MEASURE_SPARES_USED))

# WIRE DELAY
# Stage delay against the distance from driver to load on each routed level at SS, from which the
# spare cells' distance is set.
wire-delay: $(MEASURE_BUILD)/wire_delay_tlb_bank.csv $(MEASURE_BUILD)/wire_delay_fleabane_tlb.csv
	grep -h -A12 '^wire delay:' $(MEASURE_BUILD)/wire_delay_tlb_bank.log $(MEASURE_BUILD)/wire_delay_fleabane_tlb.log

$(MEASURE_BUILD)/wire_delay_tlb_bank.csv: $(MEASURE_BUILD)/bank_db.stamp $(call sources,flow/tlb_bank/setup.tcl scripts/wire_delay.tcl)
	$(call measure_run,BLOCK_BUILD=$(patsubst %/,%,$(dir $(MEASURE_BANK_DB))) BLOCK_FLOW=flow/tlb_bank \
		WIRE_SDC=constraints/tlb_bank_func.sdc WIRE_OUT=$@ $(PNR) scripts/wire_delay.tcl,wire_delay_tlb_bank)

$(MEASURE_BUILD)/wire_delay_fleabane_tlb.csv: $(MEASURE_BUILD)/top_db.stamp $(MEASURE_BUILD)/bank_db.stamp \
		$(call sources,flow/fleabane_tlb/setup.tcl scripts/wire_delay.tcl)
	$(call measure_run,BLOCK_BUILD=$(patsubst %/,%,$(dir $(MEASURE_TOP_DB))) BLOCK_FLOW=flow/fleabane_tlb \
		BANK_BUILD=$(patsubst %/,%,$(dir $(MEASURE_BANK_DB))) WIRE_SDC=constraints/fleabane_tlb_func.sdc WIRE_OUT=$@ \
		$(PNR) scripts/wire_delay.tcl,wire_delay_fleabane_tlb)

# The bad DEF ends inside its component list. The spare DEF holds two used spares, which the good
# list names and the bad lists get wrong.
cell_classes_used = python3 scripts/cell_classes.py $(MEASURE_CASES)/cells_spares.def $(addprefix --lef ,$(MEASURE_LEFS)) \
	--used tests/cases/floorplan/$(1)

cell-classes-selftest:
	scripts/run_check.sh fail $(MEASURE_BUILD)/cell_classes_selftest.log 'ends inside COMPONENTS' \
		python3 scripts/cell_classes.py $(MEASURE_CASES)/cells_truncated.def $(addprefix --lef ,$(MEASURE_LEFS))
	scripts/run_check.sh pass $(MEASURE_BUILD)/cell_classes_used.log '^spares, used  *named in the used list  *2 ' \
		$(call cell_classes_used,spares_used.csv)
	scripts/run_check.sh fail $(MEASURE_BUILD)/cell_classes_used_master.log 'listed as NOR2x1' \
		$(call cell_classes_used,spares_used_master.csv)
	scripts/run_check.sh fail $(MEASURE_BUILD)/cell_classes_used_absent.log 'spare_00_NAND2x1_99 is not placed' \
		$(call cell_classes_used,spares_used_absent.csv)
	scripts/run_check.sh fail $(MEASURE_BUILD)/cell_classes_used_tie.log 'spare_00_tie_0 is not a spare gate or flop' \
		$(call cell_classes_used,spares_used_tie.csv)
	scripts/run_check.sh fail $(MEASURE_BUILD)/cell_classes_used_unparsed.log 'cannot parse' \
		$(call cell_classes_used,spares_used_unparsed.csv)

.PHONY: flat-timing clock-table check-targets check-targets-selftest check-targets-floorplan-selftest cell-classes cell-classes-selftest \
	wire-delay measure-always
