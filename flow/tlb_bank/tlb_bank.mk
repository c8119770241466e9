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
BANK_SETUP := $(BANK_FLOW)/setup.tcl

# A failed step prints the end of its log.
define bank_run
	$(BANK_ENV) $(1) > $(BANK_BUILD)/$(2).log 2>&1 || (tail -40 $(BANK_BUILD)/$(2).log; exit 1)
endef

# SYNTHESIS
bank-synth: $(BANK_BUILD)/synth.v

$(BANK_BUILD)/synth.v: $(BANK_RTL) designs/tlb_bank.json $(BANK_SDC) $(BANK_FLOW)/tlb_bank.mk tools/synth.tcl tools/tools.mk
	mkdir -p $(BANK_BUILD)
	$(call bank_run,$(SYNTH) -top tlb_bank -sdc $(BANK_SDC) -out $@ -report $(BANK_BUILD)/synth.rpt \
		$(addprefix -lib ,$(BANK_LIBS)) -lef $(BANK_KIT)/lef/asap7_tech_1x_201209.lef \
		$(addprefix -file ,$(BANK_RTL)),1_synth)

# FLOORPLAN
bank-floorplan: $(BANK_BUILD)/2_floorplan.odb

$(BANK_BUILD)/2_floorplan.odb: $(BANK_BUILD)/synth.v $(BANK_SETUP) $(BANK_FLOW)/floorplan.tcl \
		$(BANK_FLOW)/pdn.tcl flow/common/taps.tcl $(BANK_SDC)
	$(call bank_run,$(PNR) $(BANK_FLOW)/floorplan.tcl,2_floorplan)

# PLACEMENT
bank-place: $(BANK_BUILD)/3_place.def $(BANK_BUILD)/3_place_func.rpt $(BANK_BUILD)/3_place_shift.rpt

$(BANK_BUILD)/3_place.odb: $(BANK_BUILD)/2_floorplan.odb $(BANK_SETUP) $(BANK_FLOW)/place.tcl \
		flow/common/scan.tcl tools/pnr_hooks.tcl $(BANK_SDC)
	$(call bank_run,$(PNR) $(BANK_FLOW)/place.tcl,3_place)

$(BANK_BUILD)/3_place.def: $(BANK_BUILD)/3_place.odb ;

$(BANK_BUILD)/3_place_%.rpt: $(BANK_BUILD)/3_place.odb constraints/tlb_bank_%.sdc $(BANK_SETUP) flow/common/report.tcl
	$(call bank_run,REPORT_STAGE=3_place REPORT_SDC=constraints/tlb_bank_$*.sdc REPORT_FILE=$@ \
		$(PNR) flow/common/report.tcl,3_place_$*_report)

bank-picture: doc/images/tlb_bank_placed.png

doc/images/tlb_bank_placed.png: $(BANK_BUILD)/3_place.def flow/common/picture.tcl
	mkdir -p doc/images
	$(call bank_run,PICTURE_DEF=$< PICTURE_FILE=$@ $(OPENROAD) flow/common/picture.tcl,picture)

# ABSTRACT VIEWS
bank-abstract: $(BANK_BUILD)/tlb_bank.lef $(foreach corner,ss ff tt,$(BANK_BUILD)/tlb_bank_$(corner).lib)

$(BANK_BUILD)/tlb_bank_%.lib: $(BANK_BUILD)/3_place.odb $(BANK_SETUP) $(BANK_FLOW)/abstract.tcl $(BANK_SDC)
	$(call bank_run,CORNER=$* $(PNR) $(BANK_FLOW)/abstract.tcl,abstract_$*)

$(BANK_BUILD)/tlb_bank.lef: $(BANK_BUILD)/tlb_bank_ss.lib ;

.PHONY: bank-synth bank-floorplan bank-place bank-picture bank-abstract
