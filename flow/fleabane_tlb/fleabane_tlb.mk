# TOP SOURCES
TOP_BUILD ?= build/fleabane_tlb
TOP_FLOW := flow/fleabane_tlb
TOP_BANK_VIEWS ?= build/tlb_bank
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fleabane_tlb.json"))["files"]))')
TOP_KIT := $(FLOW_HOME)/platforms/asap7
TOP_SDC := constraints/fleabane_tlb_func.sdc

# The partitions are black boxes, timed by their slow view, which comes last among the Liberty files.
TOP_LIBS := $(foreach vt,RVT LVT,\
	$(TOP_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(TOP_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(TOP_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(TOP_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(TOP_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(TOP_BANK_VIEWS)/tlb_bank_ss.lib
TOP_VIEWS := $(TOP_BANK_VIEWS)/tlb_bank.lef $(TOP_BANK_VIEWS)/tlb_bank_ss.lib

TOP_ENV := BLOCK_BUILD=$(TOP_BUILD) BLOCK_FLOW=$(TOP_FLOW) BANK_BUILD=$(TOP_BANK_VIEWS)
TOP_SETUP := $(TOP_FLOW)/setup.tcl flow/common/corners.tcl

# A failed step prints the end of its log.
define top_run
	$(TOP_ENV) $(1) > $(TOP_BUILD)/$(2).log 2>&1 || (tail -40 $(TOP_BUILD)/$(2).log; exit 1)
endef

# SYNTHESIS
top-synth: $(TOP_BUILD)/synth.v

TOP_SYNTH := $(SYNTH) -top fleabane_tlb -sdc $(TOP_SDC) -out $(TOP_BUILD)/synth.v -report $(TOP_BUILD)/synth.rpt \
	$(addprefix -lib ,$(TOP_LIBS)) -lef $(TOP_KIT)/lef/asap7_tech_1x_201209.lef -blackbox tlb_bank \
	$(addprefix -file ,$(TOP_RTL))

$(TOP_BUILD)/synth.v: $(call command,$(TOP_BUILD)/synth.command,$(TOP_SYNTH)) $(call outputs,$(TOP_BANK_VIEWS)/tlb_bank_ss.lib) \
		$(call sources,$(TOP_RTL) designs/fleabane_tlb.json $(TOP_SDC) tools/synth.tcl)
	$(call top_run,$(TOP_SYNTH),1_synth)

# FLOORPLAN
top-floorplan: $(TOP_BUILD)/2_floorplan.odb

$(TOP_BUILD)/2_floorplan.odb: $(call outputs,$(TOP_BUILD)/synth.v $(TOP_VIEWS)) \
		$(call sources,$(TOP_SETUP) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl flow/common/taps.tcl $(TOP_SDC))
	$(call top_run,$(PNR) $(TOP_FLOW)/floorplan.tcl,2_floorplan)

# PLACEMENT
top-place: $(TOP_BUILD)/3_place.def $(TOP_BUILD)/3_place_func.rpt $(TOP_BUILD)/3_place_shift.rpt

$(TOP_BUILD)/3_place.odb: $(call outputs,$(TOP_BUILD)/2_floorplan.odb $(TOP_VIEWS)) \
		$(call sources,$(TOP_SETUP) $(TOP_FLOW)/place.tcl flow/common/scan.tcl flow/common/spares.tcl $(TOP_SDC))
	$(call top_run,$(PNR) $(TOP_FLOW)/place.tcl,3_place)

$(TOP_BUILD)/3_place.def: $(TOP_BUILD)/3_place.odb ;

$(TOP_BUILD)/3_place_%.rpt: $(call outputs,$(TOP_BUILD)/3_place.odb $(TOP_VIEWS)) \
		$(call sources,constraints/fleabane_tlb_%.sdc $(TOP_SETUP) flow/common/report.tcl)
	$(call top_run,REPORT_STAGE=3_place REPORT_SDC=constraints/fleabane_tlb_$*.sdc REPORT_FILE=$@ \
		$(PNR) flow/common/report.tcl,3_place_$*_report)

top-picture: doc/images/fleabane_tlb_placed.png

doc/images/fleabane_tlb_placed.png: $(call outputs,$(TOP_BUILD)/3_place.def $(TOP_BANK_VIEWS)/tlb_bank.lef) \
		$(call sources,$(TOP_FLOW)/picture.tcl)
	mkdir -p doc/images
	$(call top_run,PICTURE_DEF=$(TOP_BUILD)/3_place.def PICTURE_BANK_LEF=$(TOP_BANK_VIEWS)/tlb_bank.lef PICTURE_FILE=$@ \
		$(OPENROAD) $(TOP_FLOW)/picture.tcl,picture)

# FLOORPLAN AND SCAN TARGETS
# Both levels are held to their targets, and both are reported before the target fails.
check-floorplan: $(TOP_BANK_VIEWS)/3_place.def $(TOP_BUILD)/3_place.def
	status=0; \
	CHECK_LEVEL=tlb_bank CHECK_DEF=$(TOP_BANK_VIEWS)/3_place.def CHECK_SETTINGS="flow/tlb_bank/setup.tcl" \
		$(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	CHECK_LEVEL=fleabane_tlb CHECK_DEF=$(TOP_BUILD)/3_place.def CHECK_SETTINGS="$(TOP_SETUP)" \
		CHECK_LEFS=$(TOP_BANK_VIEWS)/tlb_bank.lef $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# Each bad case must make the check fail on the item that the case breaks.
FLOORPLAN_CASES := tests/cases/floorplan

define floorplan_case
	CHECK_LEVEL=fleabane_tlb CHECK_DEF=$(FLOORPLAN_CASES)/$(1) CHECK_SETTINGS="$(2)" \
		CHECK_LEFS=$(FLOORPLAN_CASES)/tlb_bank.lef $(OPENROAD) scripts/check_floorplan.tcl \
		> $(TOP_BUILD)/selftest_$(3).log 2>&1; \
	if [ $$? -eq 0 ]; then echo "selftest $(3): the check passed a bad case"; exit 1; fi; \
	grep "^FAIL  $(4):" $(TOP_BUILD)/selftest_$(3).log || \
		{ echo "selftest $(3): no failure of $(4)"; tail -20 $(TOP_BUILD)/selftest_$(3).log; exit 1; }
endef

# The spare cases are copies of the placed partition, each with one fault made by spare_edit.tcl.
define spare_edit
	SPARE_DEF=$(TOP_BANK_VIEWS)/3_place.def SPARE_EDIT=$(1) SPARE_OUT=$(TOP_BUILD)/selftest_spare_$(1).def \
		$(OPENROAD) $(FLOORPLAN_CASES)/spare_edit.tcl > $(TOP_BUILD)/selftest_spare_$(1)_edit.log 2>&1 || \
		{ echo "selftest spare $(1): the edit failed"; tail -20 $(TOP_BUILD)/selftest_spare_$(1)_edit.log; exit 1; }
endef

define spare_case
	$(call spare_edit,$(1)); \
	CHECK_LEVEL=tlb_bank CHECK_DEF=$(TOP_BUILD)/selftest_spare_$(1).def CHECK_SETTINGS=flow/tlb_bank/setup.tcl \
		$(OPENROAD) scripts/check_floorplan.tcl > $(TOP_BUILD)/selftest_spare_$(1).log 2>&1; \
	if [ $$? -eq 0 ]; then echo "selftest spare $(1): the check passed a bad case"; exit 1; fi; \
	grep "^FAIL  $(2):" $(TOP_BUILD)/selftest_spare_$(1).log || \
		{ echo "selftest spare $(1): no failure of $(2)"; tail -20 $(TOP_BUILD)/selftest_spare_$(1).log; exit 1; }
endef

# The used cases check a partition edited by spare_edit.tcl against a list of used spares: $(1) edit,
# $(2) list, $(3) case, $(4) item expected to fail, or none where the spare items must all pass.
define used_case
	CHECK_LEVEL=tlb_bank CHECK_DEF=$(TOP_BUILD)/selftest_spare_$(1).def CHECK_SETTINGS=flow/tlb_bank/setup.tcl \
		CHECK_SPARES_USED=$(FLOORPLAN_CASES)/$(2) $(OPENROAD) scripts/check_floorplan.tcl \
		> $(TOP_BUILD)/selftest_used_$(3).log 2>&1; \
	status=$$?; log=$(TOP_BUILD)/selftest_used_$(3).log; \
	if [ "$(4)" = none ]; then \
		{ [ $$status -eq 0 ] && grep "^PASS  spares used" $$log && ! grep -q "^FAIL" $$log; } || \
			{ echo "selftest used $(3): the check failed a good case"; grep "^FAIL" $$log || tail -20 $$log; exit 1; }; \
	else \
		if [ $$status -eq 0 ]; then echo "selftest used $(3): the check passed a bad case"; exit 1; fi; \
		grep "^FAIL  $(4):" $$log || { echo "selftest used $(3): no failure of $(4)"; tail -20 $$log; exit 1; }; \
	fi
endef

check-floorplan-selftest:
	mkdir -p $(TOP_BUILD)
	$(call floorplan_case,top_orientation.def,$(TOP_SETUP),orientation,partition orientations)
	$(call floorplan_case,top_channel.def,$(TOP_SETUP),channel,channels)
	$(call floorplan_case,top_channel.def,$(FLOORPLAN_CASES)/settings_layer.tcl,layers,routing layers in settings)
	$(call spare_case,clusters,spare clusters)
	$(call spare_case,mix,spare mix)
	$(call spare_case,ties,spare ties)
	$(call spare_case,outputs,spare outputs)
	$(call spare_case,flops,spare flops)
	$(call spare_case,flop_logic,spare flops)
	$(call spare_case,distance,spare distance [a-z_]*)
	$(call spare_edit,used)
	$(call spare_edit,used_extra)
	$(call spare_edit,used_half)
	$(call spare_edit,used_open)
	$(call spare_edit,used_clock)
	$(call used_case,used,spares_used.csv,good,none)
	$(call used_case,used,spares_used_tied.csv,tied,spares used)
	$(call used_case,used_extra,spares_used.csv,unlisted,spares used)
	$(call used_case,used,spares_used_master.csv,master,spares used)
	$(call used_case,used,spares_used_tie.csv,tie,spares used)
	$(call used_case,used,spares_used_absent.csv,absent,spares used)
	$(call used_case,used_half,spares_used.csv,half,spares used)
	$(call used_case,used_open,spares_used.csv,open,spares used)
	$(call used_case,used_clock,spares_used.csv,clock,spare flops)
	$(call used_case,used,no_such_list.csv,no_list,spares used)
	$(call used_case,used,spares_used_empty.csv,empty,spares used)
	$(call used_case,used,spares_used_unparsed.csv,unparsed,spares used)
	$(call spare_case,used,spare ties)

.PHONY: top-synth top-floorplan top-place top-picture check-floorplan check-floorplan-selftest

# CLOCK TREE
# The tree, routing and final stages repair and time SS and FF in one session.
TOP_CORNERS := CORNERS="ss ff"
TOP_ALL_VIEWS := $(TOP_VIEWS) $(TOP_BANK_VIEWS)/tlb_bank_ff.lib

top-cts: $(TOP_BUILD)/4_cts.odb

$(TOP_BUILD)/4_cts.odb: $(call outputs,$(TOP_BUILD)/3_place.odb $(TOP_ALL_VIEWS)) \
		$(call sources,$(TOP_SETUP) $(TOP_FLOW)/clock.tcl flow/common/latency.tcl flow/common/scan.tcl tools/pnr_hooks.tcl $(TOP_SDC))
	$(call top_run,$(TOP_CORNERS) $(PNR) $(TOP_FLOW)/clock.tcl,4_cts)

# ROUTING
top-route: $(TOP_BUILD)/5_route.odb

$(TOP_BUILD)/5_route.odb: $(call outputs,$(TOP_BUILD)/4_cts.odb $(TOP_ALL_VIEWS)) \
		$(call sources,$(TOP_SETUP) $(TOP_FLOW)/route.tcl flow/common/detail_route.tcl flow/common/latency.tcl $(TOP_SDC))
	$(call top_run,$(TOP_CORNERS) $(PNR) $(TOP_FLOW)/route.tcl,5_route)

# TIMING ECO
# The paths still failing after routing are repaired on extracted wires and routed again.
top-eco: $(TOP_BUILD)/6_eco.odb

$(TOP_BUILD)/6_eco.odb: $(call outputs,$(TOP_BUILD)/5_route.odb $(TOP_ALL_VIEWS)) \
		$(call sources,$(TOP_SETUP) $(TOP_FLOW)/eco.tcl flow/common/latency.tcl tools/pnr_hooks.tcl $(TOP_SDC))
	$(call top_run,$(TOP_CORNERS) $(PNR) $(TOP_FLOW)/eco.tcl,6_eco)

# FINAL DATABASE, NETLIST AND PARASITICS
TOP_FINAL := $(addprefix $(TOP_BUILD)/final.,odb def v spef sdc)
TOP_SHIFT_SDC := constraints/fleabane_tlb_shift.sdc

$(TOP_BUILD)/final.odb: $(call outputs,$(TOP_BUILD)/6_eco.odb $(TOP_VIEWS)) $(call sources,$(TOP_SETUP) flow/common/final.tcl $(TOP_SDC))
	$(call top_run,FINAL_FROM=6_eco FINAL_SDC=$(TOP_SDC) $(PNR) flow/common/final.tcl,final)

$(filter-out %.odb,$(TOP_FINAL)): $(TOP_BUILD)/final.odb ;

# Final timing is reported at SS and FF in both modes, each partition by its view of that corner.
TOP_FINAL_REPORTS := $(foreach mode,func shift,$(foreach corner,ss ff,$(TOP_BUILD)/final_$(mode)_$(corner).rpt))

$(TOP_BUILD)/final_func_%.rpt $(TOP_BUILD)/final_shift_%.rpt: $(call outputs,$(TOP_BUILD)/final.odb $(TOP_ALL_VIEWS)) \
		$(call sources,$(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_SETUP) flow/common/report.tcl)
	$(call top_run,CORNER=$* REPORT_STAGE=final REPORT_CLOCKED=1 REPORT_EXTRACT=1 REPORT_SDC=$(TOP_SDC) \
		REPORT_FILE=$(TOP_BUILD)/final_func_$*.rpt $(PNR) flow/common/report.tcl,final_func_$*_report)
	$(call top_run,CORNER=$* REPORT_STAGE=final REPORT_CLOCKED=1 REPORT_EXTRACT=1 REPORT_SDC=$(TOP_SHIFT_SDC) \
		REPORT_FILE=$(TOP_BUILD)/final_shift_$*.rpt $(PNR) flow/common/report.tcl,final_shift_$*_report)

# GDS
# The partitions' own GDS takes the place of their abstracts.
top-gds: $(TOP_BUILD)/final.gds

TOP_LEFS := $(TOP_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TOP_BANK_VIEWS)/tlb_bank.lef
TOP_CELL_GDS := $(foreach vt,R L SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_BUILD)/final.gds: $(call outputs,$(TOP_BUILD)/final.def $(TOP_BANK_VIEWS)/final.gds $(TOP_BANK_VIEWS)/tlb_bank.lef) \
		$(call sources,flow/common/stream.py)
	$(call top_run,STREAM_TECH=$(TOP_KIT)/KLayout/asap7.lyt STREAM_LEFS="$(TOP_LEFS)" STREAM_GDS="$(TOP_CELL_GDS)" \
		STREAM_BLOCK_GDS=$(TOP_BANK_VIEWS)/final.gds STREAM_DEF=$(TOP_BUILD)/final.def STREAM_OUT=$@ klayout -zz -r flow/common/stream.py,gds)

top-routed-picture: doc/images/fleabane_tlb_routed.png

doc/images/fleabane_tlb_routed.png: $(call outputs,$(TOP_BUILD)/final.def $(TOP_BANK_VIEWS)/tlb_bank.lef) \
		$(call sources,$(TOP_FLOW)/picture.tcl)
	mkdir -p doc/images
	$(call top_run,PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_BANK_LEF=$(TOP_BANK_VIEWS)/tlb_bank.lef PICTURE_FILE=$@ PICTURE_WIRES="M6 M7" \
		$(OPENROAD) $(TOP_FLOW)/picture.tcl,routed_picture)

# ALL OUTPUTS
top-final: top-cts $(TOP_FINAL) $(TOP_FINAL_REPORTS) $(TOP_BUILD)/final.gds

# SIGN-OFF
top-signoff: top-final
	$(SIGNOFF) run signoff/fleabane_tlb.toml -j $(SIGNOFF_JOBS) --out build/signoff/fleabane_tlb

.PHONY: top-cts top-route top-eco top-gds top-routed-picture top-final top-signoff
