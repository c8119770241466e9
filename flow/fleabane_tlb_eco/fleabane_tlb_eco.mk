# PATCHED SOURCES
# Release 1.0's RTL, bench and models stay as committed. The ECO's changes are patches in eco/, which
# are applied to a copy under build/, and the ECO's design file points at that copy.
ECO_SOURCE := build/eco/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_ORIGINALS := $(shell find rtl tb model -type f)

eco-source: $(ECO_SOURCE)/.applied

# The copy is patched in a folder beside it, and only files whose content changed are replaced, so
# that a run reading the copy meanwhile sees whole files.
$(ECO_SOURCE)/.applied: $(ECO_PATCHES) $(ECO_ORIGINALS)
	rm -rf $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new $(ECO_SOURCE)
	cp -r rtl tb model $(ECO_SOURCE).new/
	for patch in $(ECO_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SOURCE).new < $$patch || exit 1; \
	done
	rsync -rc --delete --exclude .applied $(ECO_SOURCE).new/ $(ECO_SOURCE)/
	rm -rf $(ECO_SOURCE).new
	touch $@

.PHONY: eco-source

# SYNTHESIS OF THE PATCHED TOP
# The same script, libraries and constraints as release 1.0's top. The netlist is what the ECO copies
# its logic from and what equivalence proves the ECO layout against.
ECO_BUILD := build/fleabane_tlb_eco
ECO_FLOW := flow/fleabane_tlb_eco
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fleabane_tlb_eco.json"))["files"]))')

define eco_run
	$(TOP_ENV) BLOCK_BUILD=$(ECO_BUILD) BLOCK_FLOW=$(ECO_FLOW) ECO_START=$(TOP_BUILD) $(1) \
		> $(ECO_BUILD)/$(2).log 2>&1 || (tail -40 $(ECO_BUILD)/$(2).log; exit 1)
endef

eco-synth: $(ECO_BUILD)/synth.v

# The patched RTL's content decides, so that a change to the bench or model patches, or to files
# that the patches leave alone, does not start the ECO layout again.
$(ECO_BUILD)/rtl.stamp: $(ECO_SOURCE)/.applied
	mkdir -p $(ECO_BUILD)
	sha256sum $(ECO_RTL) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/rtl.stamp $(TOP_SDC) $(TOP_BANK_VIEWS)/tlb_bank_ss.lib tools/synth.tcl tools/tools.mk
	mkdir -p $(ECO_BUILD)
	$(call eco_run,$(SYNTH) -top fleabane_tlb -sdc $(TOP_SDC) -out $@ -report $(ECO_BUILD)/synth.rpt \
		$(addprefix -lib ,$(TOP_LIBS)) -lef $(TOP_KIT)/lef/asap7_tech_1x_201209.lef -blackbox tlb_bank \
		$(addprefix -file ,$(ECO_RTL)),1_synth)

.PHONY: eco-synth

# SCAN OF THE RELEASED LAYOUT
$(ECO_BUILD)/synth_scan.v: $(ECO_BUILD)/synth.v $(TOP_BUILD)/final.v scripts/eco_scan_netlist.py
	python3 scripts/eco_scan_netlist.py --routed $(TOP_BUILD)/final.v --synthesized $< --out $@

# NETLIST PATCH, PLACEMENT AND ROUTING OF THE CHANGE
ECO_SETUP := $(ECO_FLOW)/setup.tcl $(TOP_SETUP)

$(ECO_BUILD)/1_patch.odb: $(ECO_BUILD)/synth_scan.v $(TOP_BUILD)/final.odb $(ECO_SETUP) $(ECO_FLOW)/patch.tcl \
		flow/common/scan.tcl flow/common/latency.tcl tools/pnr_hooks.tcl $(TOP_SDC)
	$(call eco_run,$(TOP_CORNERS) $(PNR) $(ECO_FLOW)/patch.tcl,1_patch)

eco-patch: $(ECO_BUILD)/1_patch.odb

.PHONY: eco-patch

# TIMING REPAIR ON EXTRACTED WIRES
$(ECO_BUILD)/2_repair.odb: $(ECO_BUILD)/1_patch.odb $(ECO_SETUP) $(ECO_FLOW)/repair.tcl flow/common/latency.tcl \
		tools/pnr_hooks.tcl $(TOP_SDC)
	$(call eco_run,$(TOP_CORNERS) $(PNR) $(ECO_FLOW)/repair.tcl,2_repair)

# FINAL DATABASE, NETLIST AND PARASITICS
ECO_FINAL := $(addprefix $(ECO_BUILD)/final.,odb def v spef sdc)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/2_repair.odb $(ECO_SETUP) flow/common/final.tcl $(TOP_SDC)
	$(call eco_run,FINAL_FROM=2_repair FINAL_SDC=$(TOP_SDC) $(PNR) flow/common/final.tcl,final)

$(filter-out %.odb,$(ECO_FINAL)): $(ECO_BUILD)/final.odb ;

ECO_FINAL_REPORTS := $(foreach mode,func shift,$(foreach corner,ss ff,$(ECO_BUILD)/final_$(mode)_$(corner).rpt))

$(ECO_BUILD)/final_func_%.rpt $(ECO_BUILD)/final_shift_%.rpt: $(ECO_BUILD)/final.odb $(TOP_SDC) $(TOP_SHIFT_SDC) \
		$(ECO_SETUP) flow/common/report.tcl
	$(call eco_run,CORNER=$* REPORT_STAGE=final REPORT_CLOCKED=1 REPORT_EXTRACT=1 REPORT_SDC=$(TOP_SDC) \
		REPORT_FILE=$(ECO_BUILD)/final_func_$*.rpt $(PNR) flow/common/report.tcl,final_func_$*_report)
	$(call eco_run,CORNER=$* REPORT_STAGE=final REPORT_CLOCKED=1 REPORT_EXTRACT=1 REPORT_SDC=$(TOP_SHIFT_SDC) \
		REPORT_FILE=$(ECO_BUILD)/final_shift_$*.rpt $(PNR) flow/common/report.tcl,final_shift_$*_report)

# GDS AND PICTURE
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(TOP_BANK_VIEWS)/final.gds flow/common/stream.py
	$(call eco_run,STREAM_TECH=$(TOP_KIT)/KLayout/asap7.lyt STREAM_LEFS="$(TOP_LEFS)" STREAM_GDS="$(TOP_CELL_GDS)" \
		STREAM_BLOCK_GDS=$(TOP_BANK_VIEWS)/final.gds STREAM_DEF=$< STREAM_OUT=$@ klayout -zz -r flow/common/stream.py,gds)

eco-routed-picture: doc/images/fleabane_tlb_eco_routed.png

doc/images/fleabane_tlb_eco_routed.png: $(ECO_BUILD)/final.def $(TOP_FLOW)/picture.tcl
	mkdir -p doc/images
	$(call eco_run,PICTURE_DEF=$< PICTURE_BANK_LEF=$(TOP_BANK_VIEWS)/tlb_bank.lef PICTURE_FILE=$@ PICTURE_WIRES="M6 M7" \
		$(OPENROAD) $(TOP_FLOW)/picture.tcl,routed_picture)

# ALL OUTPUTS
eco-final: $(ECO_FINAL) $(ECO_FINAL_REPORTS) $(ECO_BUILD)/final.gds

.PHONY: eco-final eco-routed-picture

# The patched files come with the copy.
$(ECO_SOURCE)/rtl/%.sv: $(ECO_SOURCE)/.applied ;
$(ECO_SOURCE)/tb/%.sv: $(ECO_SOURCE)/.applied ;

# MEASUREMENTS ON THE ECO LAYOUT
# Flat timing, the clock table and the targets, as for the released top, in a folder of their own.
eco-measure:
	$(MAKE) --no-print-directory flat-timing clock-table check-targets \
		MEASURE_TOP_DB=$(ECO_BUILD)/final.odb MEASURE_BUILD=build/measure_eco

.PHONY: eco-measure
