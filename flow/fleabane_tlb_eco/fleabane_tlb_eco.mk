# PATCHED SOURCES
# Release 2.0's RTL, bench and models stay as committed. The change is kept as patches in eco/,
# which are applied to a copy under build/, and the ECO's design file points at that copy.
ECO_SOURCE := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := $(shell find rtl tb model -type f)

eco-source: $(ECO_SOURCE)/.applied

# The copy is patched in a folder beside it, and only files whose content changed are replaced, so
# that a run reading the copy meanwhile sees whole files.
$(ECO_SOURCE)/.applied: $(call sources,$(ECO_PATCHES) $(ECO_ORIGINALS))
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

# The patched files come with the copy.
$(ECO_SOURCE)/rtl/%.sv: $(ECO_SOURCE)/.applied ;
$(ECO_SOURCE)/tb/%.sv: $(ECO_SOURCE)/.applied ;

# SYNTHESIS OF THE PATCHED TOP
# The same script, libraries and constraints as release 2.0's top. Its netlist is the reference
# that equivalence proves the ECO layout against; the layout takes none of its cells.
ECO_BUILD := build/fleabane_tlb_eco
ECO_FLOW := flow/fleabane_tlb_eco
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fleabane_tlb_eco.json"))["files"]))')

define eco_run
	$(TOP_ENV) BLOCK_BUILD=$(ECO_BUILD) BLOCK_FLOW=$(ECO_FLOW) ECO_START=$(TOP_BUILD) $(1) \
		> $(ECO_BUILD)/$(2).log 2>&1 || (tail -40 $(ECO_BUILD)/$(2).log; exit 1)
endef

eco-synth: $(ECO_BUILD)/synth.v

# The patched RTL's content decides, so that a change of the bench patch, or of files that the
# patches leave alone, does not start the change's layout again.
$(ECO_BUILD)/rtl.stamp: $(ECO_SOURCE)/.applied
	mkdir -p $(ECO_BUILD)
	sha256sum $(ECO_RTL) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/rtl.stamp $(call outputs,$(TOP_BANK_VIEWS)/tlb_bank_ss.lib) \
		$(call sources,designs/fleabane_tlb_eco.json $(TOP_SDC) tools/synth.tcl)
	mkdir -p $(ECO_BUILD)
	$(call eco_run,$(SYNTH) -top fleabane_tlb -sdc $(TOP_SDC) -out $@ -report $(ECO_BUILD)/synth.rpt \
		$(addprefix -lib ,$(TOP_LIBS)) -lef $(TOP_KIT)/lef/asap7_tech_1x_201209.lef -blackbox tlb_bank \
		$(addprefix -file ,$(ECO_RTL)),1_synth)

.PHONY: eco-synth

# THE CHANGE ON SPARE CELLS
# The new logic (the patched RTL's tlb_large_page_off, behind the routed top's register outputs) is
# synthesized with only the spare cells' types allowed. The plan finds where its ports meet the
# routed netlist: the two register outputs that it reads, and the cut of the reset tree beyond which
# every register is one that the patched RTL holds at reset while the array is off.
ECO_SPARE_CELLS = $(shell sed -n '/^set spare_mix {/,/}/p' flow/common/spares.tcl | grep -o '[A-Z0-9a-z]*_ASAP7_75t_R')
ECO_PATCH_LIBS := $(foreach kind,AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz \
	OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib,\
	$(TOP_KIT)/lib/NLDM/asap7sc7p5t_$(kind))

$(ECO_BUILD)/patch.v: $(ECO_BUILD)/rtl.stamp $(call sources,$(ECO_FLOW)/patch_ports.sv flow/common/spares.tcl tools/eco_synth.tcl)
	mkdir -p $(ECO_BUILD)
	$(call eco_run,$(SYNTH_ECO) -top tlb_eco_patch -out $@ $(addprefix -lib ,$(ECO_PATCH_LIBS)) \
		$(addprefix -cell ,$(ECO_SPARE_CELLS)) -file $(ECO_SOURCE)/rtl/tlb_large_page_off.sv \
		-file $(ECO_FLOW)/patch_ports.sv,1_patch_synth)

# Instance path of tlb_large_page_off's parent in the top.
ECO_PATCH_SCOPE := u_large_page
ECO_TARGETS := '^u_large_page\.(entry_valid|clear_pending|tree|touch_way)\[' '^u_large_page\.touch_pending\[3\]'

$(ECO_BUILD)/plan.tcl: $(ECO_BUILD)/patch.v $(call outputs,$(TOP_BUILD)/final.v $(TOP_BUILD)/final.def) \
		$(call sources,scripts/eco_plan.py)
	python3 scripts/eco_plan.py --netlist $(TOP_BUILD)/final.v --def $(TOP_BUILD)/final.def --patch $< \
		--reset-root u_reset_pipe.reset_n $(addprefix --target ,$(ECO_TARGETS)) \
		--register-input config_load_n=u_dispatch.spine_cfg_valid --register-input 'config_off_n=u_inval_seq.word_low[16]' \
		--reset-input reset --reset-n-input reset_n_west=array_reset --reset-n-input reset_n_east=array_reset_n \
		--tree-input scan_en=scan_en \
		--reset-output array_reset,array_reset_n --keep-input clk --out $@ > $(ECO_BUILD)/plan.log 2>&1 || \
		{ cat $(ECO_BUILD)/plan.log; exit 1; }
	cat $(ECO_BUILD)/plan.log

# Each gate takes the nearest free spare of its type; the netlist is edited and the changed nets
# lose their wires.
ECO_SETUP := $(ECO_FLOW)/setup.tcl $(TOP_SETUP)

$(ECO_BUILD)/1_patch.def: $(ECO_BUILD)/plan.tcl $(call outputs,$(TOP_BUILD)/final.odb) \
		$(call sources,$(ECO_SETUP) $(ECO_FLOW)/patch.tcl)
	$(call eco_run,$(PNR) $(ECO_FLOW)/patch.tcl,1_patch)

# ROUTING OF THE CHANGED NETS
# A pin of a used spare that other wires shut in, or that has a routing fault beside it, is listed,
# and the nets over it are routed again in the next try.
ECO_ROUTE_TRIES := 6

$(ECO_BUILD)/2_route_scratch.def: $(ECO_BUILD)/1_patch.def $(call sources,$(ECO_SETUP) $(ECO_FLOW)/route.tcl)
	rm -f $(ECO_BUILD)/blocked_pins.txt
	for try in $$(seq $(ECO_ROUTE_TRIES)); do \
	  $(TOP_ENV) BLOCK_BUILD=$(ECO_BUILD) BLOCK_FLOW=$(ECO_FLOW) $(PNR) $(ECO_FLOW)/route.tcl \
	    > $(ECO_BUILD)/2_route.log 2>&1 && exit 0; \
	  if grep -q 'listed for the next try' $(ECO_BUILD)/2_route.log; then \
	    grep 'listed for the next try' $(ECO_BUILD)/2_route.log; continue; fi; \
	  pin=$$(sed -n 's/.*No access point for \([^ ]*\) .*/\1/p' $(ECO_BUILD)/2_route.log | head -1); \
	  [ -n "$$pin" ] || { tail -40 $(ECO_BUILD)/2_route.log; exit 1; }; \
	  echo "eco route, try $$try: $$pin is shut in"; echo "$$pin" >> $(ECO_BUILD)/blocked_pins.txt; \
	done; \
	echo "eco route: pins still shut in after $(ECO_ROUTE_TRIES) tries"; exit 1

$(ECO_BUILD)/3_splice.def: $(ECO_BUILD)/2_route_scratch.def $(call sources,scripts/eco_splice.py)
	python3 scripts/eco_splice.py --patched $(ECO_BUILD)/1_patch.def --routed $< --nets $(ECO_BUILD)/rerouted_nets.txt \
		--tech-lef $(TOP_KIT)/lef/asap7_tech_1x_201209.lef --window $$(cat $(ECO_BUILD)/window.txt) --out $@

eco-patch: $(ECO_BUILD)/3_splice.def

.PHONY: eco-patch

# FINAL DATABASE, NETLIST AND PARASITICS
ECO_FINAL := $(addprefix $(ECO_BUILD)/final.,odb def v spef sdc)

$(ECO_BUILD)/3_splice.odb: $(ECO_BUILD)/3_splice.def $(call sources,$(ECO_SETUP) $(ECO_FLOW)/load.tcl)
	$(call eco_run,$(PNR) $(ECO_FLOW)/load.tcl,3_load)

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/3_splice.odb $(call sources,$(ECO_SETUP) flow/common/final.tcl $(TOP_SDC))
	$(call eco_run,FINAL_FROM=3_splice FINAL_SDC=$(TOP_SDC) $(PNR) flow/common/final.tcl,final)

$(filter-out %.odb,$(ECO_FINAL)): $(ECO_BUILD)/final.odb ;

ECO_FINAL_REPORTS := $(foreach mode,func shift,$(foreach corner,ss ff,$(ECO_BUILD)/final_$(mode)_$(corner).rpt))

$(ECO_BUILD)/final_func_%.rpt $(ECO_BUILD)/final_shift_%.rpt: $(ECO_BUILD)/final.odb \
		$(call sources,$(TOP_SDC) $(TOP_SHIFT_SDC) $(ECO_SETUP) flow/common/report.tcl)
	$(call eco_run,CORNER=$* REPORT_STAGE=final REPORT_CLOCKED=1 REPORT_EXTRACT=1 REPORT_SDC=$(TOP_SDC) \
		REPORT_FILE=$(ECO_BUILD)/final_func_$*.rpt $(PNR) flow/common/report.tcl,final_func_$*_report)
	$(call eco_run,CORNER=$* REPORT_STAGE=final REPORT_CLOCKED=1 REPORT_EXTRACT=1 REPORT_SDC=$(TOP_SHIFT_SDC) \
		REPORT_FILE=$(ECO_BUILD)/final_shift_$*.rpt $(PNR) flow/common/report.tcl,final_shift_$*_report)

# GDS AND PICTURE
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(call outputs,$(TOP_BANK_VIEWS)/final.gds) $(call sources,flow/common/stream.py)
	$(call eco_run,STREAM_TECH=$(TOP_KIT)/KLayout/asap7.lyt STREAM_LEFS="$(TOP_LEFS)" STREAM_GDS="$(TOP_CELL_GDS)" \
		STREAM_BLOCK_GDS=$(TOP_BANK_VIEWS)/final.gds STREAM_DEF=$< STREAM_OUT=$@ klayout -zz -r flow/common/stream.py,gds)

# The patched RTL's synthesis comes with it, since sign-off reads it.
eco-final: $(ECO_FINAL) $(ECO_FINAL_REPORTS) $(ECO_BUILD)/final.gds $(ECO_BUILD)/synth.v

.PHONY: eco-final

# MEASUREMENTS ON THE CHANGED LAYOUT
# Flat timing, the clock table, the targets, the floorplan check and the cell classes with the used
# spares, as for the released top, in a folder of their own.
eco-measure:
	$(MAKE) --no-print-directory flat-timing clock-table check-targets cell-classes MEASURE_TOP_DB=$(ECO_BUILD)/final.odb \
		MEASURE_BUILD=build/measure_eco MEASURE_SPARES_USED=$(ECO_BUILD)/spares_used.csv

# PICTURE
eco-routed-picture: doc/images/fleabane_tlb_eco_routed.png

doc/images/fleabane_tlb_eco_routed.png: $(ECO_BUILD)/final.def $(call sources,$(ECO_FLOW)/picture.py)
	mkdir -p doc/images
	$(call eco_run,PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WINDOW=$(ECO_BUILD)/window.txt PICTURE_NETS=$(ECO_BUILD)/rerouted_nets.txt \
		PICTURE_SPARES=$(ECO_BUILD)/spares_used.csv PICTURE_PLAN=$(ECO_BUILD)/plan.tcl \
		PICTURE_LEFS="$(filter-out %tech_1x_201209.lef %tlb_bank.lef,$(TOP_LEFS))" klayout -zz -r $(ECO_FLOW)/picture.py,routed_picture)

.PHONY: eco-measure eco-routed-picture

# TIMING OF THE CHANGE
# Setup at SS and hold at FF through the pins of the change, on the change's layout and, for
# comparison, on release 2.0's.
ECO_PATHS := $(foreach corner,ss ff,$(ECO_BUILD)/paths_$(corner).csv $(ECO_BUILD)/paths_base_$(corner).csv)

$(ECO_BUILD)/paths_%.csv: $(ECO_BUILD)/final.odb $(call sources,$(ECO_FLOW)/paths.tcl $(TOP_SDC))
	$(call eco_run,CORNER=$* PATHS_DB=$(ECO_BUILD)/final.odb PATHS_SDC=$(TOP_SDC) PATHS_PLAN=$(ECO_BUILD)/plan.tcl \
		PATHS_SPARES=$(ECO_BUILD)/spares_used.csv PATHS_REPORT=$@ $(PNR) $(ECO_FLOW)/paths.tcl,paths_$*)

$(ECO_BUILD)/paths_base_%.csv: $(ECO_BUILD)/plan.tcl $(call outputs,$(TOP_BUILD)/final.odb) $(call sources,$(ECO_FLOW)/paths.tcl $(TOP_SDC))
	$(call eco_run,CORNER=$* PATHS_DB=$(TOP_BUILD)/final.odb PATHS_SDC=$(TOP_SDC) PATHS_PLAN=$(ECO_BUILD)/plan.tcl \
		PATHS_REPORT=$@ $(PNR) $(ECO_FLOW)/paths.tcl,paths_base_$*)

eco-paths: $(ECO_PATHS)
	for corner in ss ff; do echo "$$corner: change, then release 2.0"; \
	  cat $(ECO_BUILD)/paths_$$corner.csv $(ECO_BUILD)/paths_base_$$corner.csv; done

.PHONY: eco-paths
