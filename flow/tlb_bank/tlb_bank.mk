# PARTITION SOURCES
BANK_BUILD ?= build/tlb_bank
BANK_FLOW := flow/tlb_bank
BANK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tlb_bank.json"))["files"]))')
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
BANK_KIT := $(FLOW_HOME)/platforms/asap7
BANK_SDC := constraints/tlb_bank_func.sdc
BANK_SHIFT_SDC := constraints/tlb_bank_shift.sdc

# Synthesis maps to RVT and LVT at the slow corner. SLVT comes in only through repair.
BANK_LIBS := $(foreach vt,RVT LVT,\
	$(BANK_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(BANK_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(BANK_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(BANK_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(BANK_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(BANK_KIT)/lib/NLDM/fakeram7_64x256.lib

BANK_ENV := BLOCK_BUILD=$(BANK_BUILD) BLOCK_FLOW=$(BANK_FLOW)
BANK_SETUP := $(BANK_FLOW)/setup.tcl flow/common/corners.tcl

# A failed step prints the end of its log.
define bank_run
	$(BANK_ENV) $(1) > $(BANK_BUILD)/$(2).log 2>&1 || (tail -40 $(BANK_BUILD)/$(2).log; exit 1)
endef

# SYNTHESIS
bank-synth: $(BANK_BUILD)/synth.v

BANK_SYNTH := $(SYNTH) -top tlb_bank -sdc $(BANK_SDC) -out $(BANK_BUILD)/synth.v -report $(BANK_BUILD)/synth.rpt \
	$(addprefix -lib ,$(BANK_LIBS)) -lef $(BANK_KIT)/lef/asap7_tech_1x_201209.lef $(addprefix -file ,$(BANK_RTL))

# The command line is kept in a file that changes only with it, so that other edits of this
# file do not start the whole flow again.
$(BANK_BUILD)/synth.v: $(call command,$(BANK_BUILD)/synth.command,$(BANK_SYNTH)) \
		$(call sources,$(BANK_RTL) designs/tlb_bank.json $(BANK_SDC) tools/synth.tcl)
	$(call bank_run,$(BANK_SYNTH),1_synth)

# FLOORPLAN
bank-floorplan: $(BANK_BUILD)/2_floorplan.odb

$(BANK_BUILD)/2_floorplan.odb: $(call outputs,$(BANK_BUILD)/synth.v) \
		$(call sources,$(BANK_SETUP) $(BANK_FLOW)/floorplan.tcl $(BANK_FLOW)/pdn.tcl flow/common/taps.tcl $(BANK_SDC))
	$(call bank_run,$(PNR) $(BANK_FLOW)/floorplan.tcl,2_floorplan)

# PLACEMENT
bank-place: $(BANK_BUILD)/3_place.def $(BANK_BUILD)/3_place_func.rpt $(BANK_BUILD)/3_place_shift.rpt

$(BANK_BUILD)/3_place.odb: $(call outputs,$(BANK_BUILD)/2_floorplan.odb) \
		$(call sources,$(BANK_SETUP) $(BANK_FLOW)/place.tcl flow/common/scan.tcl flow/common/spares.tcl \
		tools/pnr_hooks.tcl $(BANK_SDC))
	$(call bank_run,$(PNR) $(BANK_FLOW)/place.tcl,3_place)

$(BANK_BUILD)/3_place.def: $(BANK_BUILD)/3_place.odb ;

$(BANK_BUILD)/3_place_%.rpt: $(call outputs,$(BANK_BUILD)/3_place.odb) \
		$(call sources,constraints/tlb_bank_%.sdc $(BANK_SETUP) flow/common/report.tcl)
	$(call bank_run,REPORT_STAGE=3_place REPORT_SDC=constraints/tlb_bank_$*.sdc REPORT_FILE=$@ \
		$(PNR) flow/common/report.tcl,3_place_$*_report)

bank-picture: doc/images/tlb_bank_placed.png

doc/images/tlb_bank_placed.png: $(call outputs,$(BANK_BUILD)/3_place.def) $(call sources,flow/common/picture.tcl)
	mkdir -p doc/images
	$(call bank_run,PICTURE_DEF=$(BANK_BUILD)/3_place.def PICTURE_FILE=$@ $(OPENROAD) flow/common/picture.tcl,picture)

# CLOCK TREE
# The tree, routing and final stages repair and time SS and FF in one session.
BANK_CORNERS := CORNERS="ss ff"

bank-cts: $(BANK_BUILD)/4_cts.odb $(BANK_BUILD)/4_cts_func.rpt $(BANK_BUILD)/4_cts_shift.rpt

$(BANK_BUILD)/4_cts.odb: $(call outputs,$(BANK_BUILD)/3_place.odb) \
		$(call sources,$(BANK_SETUP) $(BANK_FLOW)/clock.tcl flow/common/latency.tcl tools/pnr_hooks.tcl $(BANK_SDC))
	$(call bank_run,$(BANK_CORNERS) $(PNR) $(BANK_FLOW)/clock.tcl,4_cts)

$(BANK_BUILD)/4_cts_%.rpt: $(call outputs,$(BANK_BUILD)/4_cts.odb) \
		$(call sources,constraints/tlb_bank_%.sdc $(BANK_SETUP) flow/common/report.tcl)
	$(call bank_run,REPORT_STAGE=4_cts REPORT_CLOCKED=1 REPORT_SDC=constraints/tlb_bank_$*.sdc REPORT_FILE=$@ \
		$(PNR) flow/common/report.tcl,4_cts_$*_report)

# ROUTING
bank-route: $(BANK_BUILD)/5_route.odb

$(BANK_BUILD)/5_route.odb: $(call outputs,$(BANK_BUILD)/4_cts.odb) \
		$(call sources,$(BANK_SETUP) $(BANK_FLOW)/route.tcl flow/common/detail_route.tcl flow/common/latency.tcl $(BANK_SDC))
	$(call bank_run,$(BANK_CORNERS) $(PNR) $(BANK_FLOW)/route.tcl,5_route)

# FINAL DATABASE, NETLIST AND PARASITICS
BANK_FINAL := $(addprefix $(BANK_BUILD)/final.,odb def v spef sdc)

$(BANK_BUILD)/final.odb: $(call outputs,$(BANK_BUILD)/5_route.odb) $(call sources,$(BANK_SETUP) flow/common/final.tcl $(BANK_SDC))
	$(call bank_run,FINAL_SDC=$(BANK_SDC) $(PNR) flow/common/final.tcl,final)

$(filter-out %.odb,$(BANK_FINAL)): $(BANK_BUILD)/final.odb ;

# Final timing is reported at SS and FF in both modes.
BANK_FINAL_REPORTS := $(foreach mode,func shift,$(foreach corner,ss ff,$(BANK_BUILD)/final_$(mode)_$(corner).rpt))

$(BANK_BUILD)/final_func_%.rpt $(BANK_BUILD)/final_shift_%.rpt: $(call outputs,$(BANK_BUILD)/final.odb) \
		$(call sources,$(BANK_SDC) $(BANK_SHIFT_SDC) $(BANK_SETUP) flow/common/report.tcl)
	$(call bank_run,CORNER=$* REPORT_STAGE=final REPORT_CLOCKED=1 REPORT_EXTRACT=1 REPORT_SDC=$(BANK_SDC) \
		REPORT_FILE=$(BANK_BUILD)/final_func_$*.rpt $(PNR) flow/common/report.tcl,final_func_$*_report)
	$(call bank_run,CORNER=$* REPORT_STAGE=final REPORT_CLOCKED=1 REPORT_EXTRACT=1 REPORT_SDC=$(BANK_SHIFT_SDC) \
		REPORT_FILE=$(BANK_BUILD)/final_shift_$*.rpt $(PNR) flow/common/report.tcl,final_shift_$*_report)

# GDS
# The SRAM has no layout in the kit, so it is streamed as an empty cell and judged by its LEF.
bank-gds: $(BANK_BUILD)/final.gds

BANK_LEFS := $(BANK_KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(BANK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(BANK_KIT)/lef/fakeram7_64x256.lef
BANK_CELL_GDS := $(foreach vt,R L SL,$(BANK_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BANK_BUILD)/final.gds: $(call outputs,$(BANK_BUILD)/final.def) $(call sources,flow/common/stream.py)
	$(call bank_run,STREAM_TECH=$(BANK_KIT)/KLayout/asap7.lyt STREAM_LEFS="$(BANK_LEFS)" STREAM_GDS="$(BANK_CELL_GDS)" \
		STREAM_BLACK_BOXES='^fakeram7_64x256$$' STREAM_DEF=$(BANK_BUILD)/final.def STREAM_OUT=$@ klayout -zz -r flow/common/stream.py,gds)

bank-routed-picture: doc/images/tlb_bank_routed.png

doc/images/tlb_bank_routed.png: $(call outputs,$(BANK_BUILD)/final.def) $(call sources,flow/common/picture.tcl)
	mkdir -p doc/images
	$(call bank_run,PICTURE_DEF=$(BANK_BUILD)/final.def PICTURE_FILE=$@ PICTURE_WIRES="M3 M4" $(OPENROAD) flow/common/picture.tcl,routed_picture)

# ABSTRACT VIEWS
# The LEF and the Liberty views come from the routed database, one corner a session.
bank-abstract: $(BANK_BUILD)/tlb_bank.lef $(foreach corner,ss ff tt,$(BANK_BUILD)/tlb_bank_$(corner).lib)

$(BANK_BUILD)/tlb_bank_%.lib: $(call outputs,$(BANK_BUILD)/final.odb) \
		$(call sources,$(BANK_SETUP) $(BANK_FLOW)/abstract.tcl $(BANK_SDC))
	$(call bank_run,CORNER=$* $(PNR) $(BANK_FLOW)/abstract.tcl,abstract_$*)

$(BANK_BUILD)/tlb_bank.lef: $(BANK_BUILD)/tlb_bank_ss.lib ;

# ALL OUTPUTS
bank-final: bank-cts $(BANK_FINAL) $(BANK_FINAL_REPORTS) $(BANK_BUILD)/final.gds bank-abstract

# SIGN-OFF
bank-signoff: bank-final
	$(SIGNOFF) run signoff/tlb_bank.toml -j $(SIGNOFF_JOBS) --out build/signoff/tlb_bank

.PHONY: bank-synth bank-floorplan bank-place bank-picture bank-abstract bank-cts bank-route bank-gds \
	bank-routed-picture bank-final bank-signoff
