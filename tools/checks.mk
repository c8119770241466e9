# SOURCES AND KIT
CHECK_BUILD := build/checks
CHECK_KIT := $(FLOW_HOME)/platforms/asap7
check_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

check_libs = $(foreach vt,$(1),\
	$(CHECK_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(CHECK_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(CHECK_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(CHECK_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(CHECK_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(CHECK_KIT)/lib/NLDM/fakeram7_64x256.lib

CHECK_LEFS := $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(CHECK_KIT)/lef/fakeram7_64x256.lef
CHECK_BANK_LEF := build/tlb_bank/tlb_bank.lef

# The kit's Verilog models cover RVT only. Copies renamed for LVT and SLVT serve the cells that repair
# brings in; the primitives are guarded by defines, so they are read once.
CHECK_CELL_SOURCES := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
CHECK_CELL_MODELS := $(foreach vt,R L SL,$(foreach file,$(CHECK_CELL_SOURCES),$(CHECK_BUILD)/cells/$(file)_$(vt).v))

$(CHECK_BUILD)/cells/%.v:
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(lastword $(subst _, ,$*))/g' \
		$(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_$(patsubst %_$(lastword $(subst _, ,$*)),%,$*).v > $@

# NETLISTS
# The flow's last netlist of a level: its latest layout, else synthesis, else a trial synthesis of our own.
CHECK_LAYOUT_STAGES := final 5_route 4_cts 3_place
check_layout = $(firstword $(wildcard $(foreach stage,$(CHECK_LAYOUT_STAGES),build/$(1)/$(stage).def)))
check_source = $(firstword $(call check_layout,$(1)) $(wildcard build/$(1)/synth.v) $(CHECK_BUILD)/$(1)/synth.v)

# Writes the netlist of a level's source ($(2)) as Verilog into $(3), with $(4) as extra LEF.
define check_netlist
	$(if $(filter $(CHECK_BUILD)/%,$(2)),$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(2))
	$(if $(filter %.def,$(2)),\
		NETLIST_LEFS="$(CHECK_LEFS) $(4)" NETLIST_DEF=$(2) NETLIST_OUT=$(3) $(PNR) scripts/def_netlist.tcl \
			> $(3:.v=.log) 2>&1 || (tail -20 $(3:.v=.log); exit 1),\
		cp $(2) $(3))
endef

$(CHECK_BUILD)/tlb_bank/synth.v: $(call sources,$(call check_files,tlb_bank) designs/tlb_bank.json constraints/tlb_bank_func.sdc \
		tools/synth.tcl)
	mkdir -p $(@D)
	$(SYNTH) -top tlb_bank -sdc constraints/tlb_bank_func.sdc -out $@ -stages $(@D)/stages \
		$(addprefix -lib ,$(call check_libs,RVT LVT)) -lef $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
		$(addprefix -file ,$(call check_files,tlb_bank)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

$(CHECK_BUILD)/fleabane_tlb/synth.v: $(call sources,$(call check_files,fleabane_tlb) designs/fleabane_tlb.json \
		constraints/fleabane_tlb_func.sdc tools/synth.tcl)
	mkdir -p $(@D)
	$(SYNTH) -top fleabane_tlb -sdc constraints/fleabane_tlb_func.sdc -out $@ -stages $(@D)/stages -blackbox tlb_bank \
		$(addprefix -lib ,$(call check_libs,RVT LVT)) -lef $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
		$(addprefix -file ,$(call check_files,fleabane_tlb)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# SIMULATION
CHECK_SIM := $(SIM) --threads 4

# FOUR-STATE RESET CHECK
CHECK_RESET_MODELS := -v $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v -v tb/models/fakeram7_64x256.sv
CHECK_RESET_COPY := $(CHECK_BUILD)/reset_x_selftest

reset-x:
	scripts/run_check.sh pass $(CHECK_BUILD)/reset_x/sim.log '^RESET X CHECK PASS' \
		$(CHECK_SIM) $(CHECK_RESET_MODELS) $(call check_files,fleabane_tlb) tb/tlb_reset_x_tb.sv --top tlb_reset_x_tb --seed 1

# A copy of the RTL whose large-page off register shift does not clear.
CHECK_RESET_SHIFT_COPY := $(CHECK_BUILD)/reset_x_shift_selftest

reset-x-shift-selftest:
	rm -rf $(CHECK_RESET_SHIFT_COPY)
	mkdir -p $(CHECK_RESET_SHIFT_COPY)
	cp --parents $(call check_files,fleabane_tlb) $(CHECK_RESET_SHIFT_COPY)
	sed -i -f tests/cases/checks/reset_x_no_shift_clear.sed $(CHECK_RESET_SHIFT_COPY)/rtl/tlb_large_page_off.sv
	! cmp -s rtl/tlb_large_page_off.sv $(CHECK_RESET_SHIFT_COPY)/rtl/tlb_large_page_off.sv
	scripts/run_check.sh fail $(CHECK_RESET_SHIFT_COPY)/sim.log 'RESET X CHECK FAIL' \
		$(CHECK_SIM) $(CHECK_RESET_MODELS) $(addprefix $(CHECK_RESET_SHIFT_COPY)/,$(call check_files,fleabane_tlb)) \
		tb/tlb_reset_x_tb.sv --top tlb_reset_x_tb --seed 1

# The copy of the RTL leaves one ingress ready without its reset.
reset-x-selftest:
	rm -rf $(CHECK_RESET_COPY)
	mkdir -p $(CHECK_RESET_COPY)
	cp --parents $(call check_files,fleabane_tlb) $(CHECK_RESET_COPY)
	patch -s -p1 -d $(CHECK_RESET_COPY) -i $(abspath tests/cases/checks/reset_x_unreset_ready.patch)
	scripts/run_check.sh fail $(CHECK_RESET_COPY)/sim.log 'RESET X CHECK FAIL' \
		$(CHECK_SIM) $(CHECK_RESET_MODELS) $(addprefix $(CHECK_RESET_COPY)/,$(call check_files,fleabane_tlb)) \
		tb/tlb_reset_x_tb.sv --top tlb_reset_x_tb --seed 1

# EQUIVALENCE
# The job file carries the thread count, since the checker takes no other option beside --config.
EQUIV_REFERENCE := gatesyn ref --threads 4
EQUIV_JOB := $(firstword $(EQUIV)) --config
EQUIV_BUDGET_S ?= 1800
EQUIV_LIBERTY = $(subst $() $(),$(comma) ,$(patsubst %,'%',$(strip $(call check_libs,RVT LVT SLVT))))
comma := ,

# $(1) level, $(2) black boxes, $(3) pass or fail, $(4) folder, $(5) sed script that breaks the netlist.
# The checker refuses inputs in its own folder and paths through the build link, so it runs in the
# real folder with its inputs in in/. The stage netlists of a synthesis guide its search: the flow's
# where it keeps them, else those of our trial synthesis of the same RTL. Without them the top's
# proof ran out of time (no answer after 500 s), and with them it took 12 s.
define check_equiv
	rm -rf $(4)
	mkdir -p $(4)/in $(4)/out
	$(call check_netlist,$(1),$(call check_source,$(1)),$(4)/netlist.v,$(if $(2),$(CHECK_BANK_LEF)))
	$(EQUIV_REFERENCE) --top $(1) $(addprefix --lib ,$(call check_libs,RVT LVT SLVT)) $(addprefix --blackbox ,$(2)) \
		--remove-port scan_out --findings $(4)/in/ref.findings -o $(4)/in/ref.v $(call check_files,$(1)) \
		> $(4)/ref.log 2>&1 || (tail -20 $(4)/ref.log; exit 1)
	python3 scripts/drop_port.py $(4)/netlist.v $(4)/in/net.v --top $(1) --port scan_out
	$(if $(5),cp $(4)/in/net.v $(4)/intact.v && sed -i -f $(5) $(4)/in/net.v && ! cmp -s $(4)/intact.v $(4)/in/net.v)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(CHECK_BUILD)/$(1)/synth.v
	cp -r $(firstword $(wildcard $(dir $(call check_source,$(1)))stages) $(CHECK_BUILD)/$(1)/stages) $(4)/in/stages
	sed -e "s|@TOP@|$(1)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" \
		tools/equiv/job.yaml.in > $(4)/job.yaml
	cd "$$(realpath $(4))" && $(CURDIR)/scripts/run_check.sh $(3) "$$(pwd)/run.log" \
		'Verdict: $(if $(filter pass,$(3)),EQUIVALENT,NOT-EQUIVALENT)' $(EQUIV_JOB) job.yaml
endef

equiv: equiv-bank equiv-top

equiv-bank:
	$(call check_equiv,tlb_bank,,pass,$(CHECK_BUILD)/equiv/tlb_bank)

equiv-top:
	$(call check_equiv,fleabane_tlb,tlb_bank,pass,$(CHECK_BUILD)/equiv/fleabane_tlb)

# One gate of a copy of the partition netlist has its function changed.
equiv-selftest:
	$(call check_equiv,tlb_bank,,fail,$(CHECK_BUILD)/equiv/tlb_bank_selftest,tests/cases/checks/equiv_bad_gate.sed)

# SCAN SHIFT
# $(1) level, $(2) chains, $(3) pass or fail, $(4) folder, $(5) sed script that cuts a chain.
# Chains exist only in a layout, so the latest layout of each level is taken, and a level that has none
# fails. The chain table comes from the netlist under test. The shift simulation decides, and an open
# chain or a scan flop on no chain also fails the trace.
check_scan_layout = $(or $(call check_layout,$(1)),build/$(1)/3_place.def)

define check_scan
	rm -rf $(4)
	mkdir -p $(4)
	$(call check_netlist,tlb_bank,$(call check_scan_layout,tlb_bank),$(4)/tlb_bank.v)
	$(if $(filter fleabane_tlb%,$(1)),$(call check_netlist,$(1),$(call check_scan_layout,$(1)),$(4)/fleabane_tlb.v,$(CHECK_BANK_LEF)))
	$(if $(5),cp $(4)/$(1).v $(4)/intact.v && sed -i -f $(5) $(4)/$(1).v && ! cmp -s $(4)/intact.v $(4)/$(1).v)
	python3 scripts/scan_chains.py $(4)/tlb_bank.v $(if $(filter fleabane_tlb%,$(1)),$(4)/fleabane_tlb.v) \
		--top $(1) $(addprefix --lef ,$(CHECK_LEFS)) --out $(4)/chains.txt > $(4)/trace.log 2>&1; \
		echo $$? > $(4)/trace.status; cat $(4)/trace.log
	scripts/run_check.sh $(3) $(4)/sim.log 'SCAN SHIFT $(if $(filter pass,$(3)),PASS,FAIL)' \
		$(CHECK_SIM) -nospecify $(addprefix -v ,$(CHECK_CELL_MODELS)) -v tb/models/fakeram7_64x256.sv \
		$(4)/tlb_bank.v $(if $(filter fleabane_tlb%,$(1)),$(4)/fleabane_tlb.v) tb/tlb_scan_shift_tb.sv \
		-DSCAN_DUT=$(1) -DSCAN_CHAINS=$(2) --top tlb_scan_shift_tb --seed 1 +chains=$(4)/chains.txt
	$(if $(filter pass,$(3)),test "$$(cat $(4)/trace.status)" = 0)
endef

scan-shift: scan-shift-bank scan-shift-top

scan-shift-bank: $(CHECK_CELL_MODELS)
	$(call check_scan,tlb_bank,2,pass,$(CHECK_BUILD)/scan/tlb_bank)

scan-shift-top: $(CHECK_CELL_MODELS)
	$(call check_scan,fleabane_tlb,20,pass,$(CHECK_BUILD)/scan/fleabane_tlb)

# One scan input of a copy of the placed partition is left open.
scan-shift-selftest: $(CHECK_CELL_MODELS)
	$(call check_scan,tlb_bank,2,fail,$(CHECK_BUILD)/scan/tlb_bank_selftest,tests/cases/checks/scan_cut_chain.sed)

# ALL CHECKS
checks: reset-x equiv scan-shift
checks-selftest: reset-x-selftest reset-x-shift-selftest equiv-selftest scan-shift-selftest

.PHONY: reset-x reset-x-selftest equiv equiv-bank equiv-top equiv-selftest
.PHONY: scan-shift scan-shift-bank scan-shift-top scan-shift-selftest checks checks-selftest
.PHONY: reset-x-shift-selftest
