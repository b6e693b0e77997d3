# Synthesis, pack, place and route

SYNTH := $(BUILD)/synth
PNR   := $(BUILD)/pnr
FORCE:

# the digests are made by pattern rules, and make would delete them as
# intermediate files, which reruns synthesis on the next call
.SECONDARY: $(SYNTH)/gw_shell.digest $(foreach v,$(VARIANTS),$(SYNTH)/gw_top_$(v).digest)

# shell, once for both images
$(SYNTH)/gw_shell.digest: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ $(RTL_COMMON) $(RTL_SHELL) flow/flow.mk -- "$(shell yosys -V)"

$(SYNTH)/gw_shell.json: $(SYNTH)/gw_shell.digest
	yosys -q -l $(SYNTH)/gw_shell.log -p "read_verilog -DSYNTH $(RTL_COMMON) $(RTL_SHELL); \
	    synth_ecp5 -nowidelut -top gw_shell; \
	    tee -o $(SYNTH)/gw_shell_stat.txt stat; \
	    write_json $@"

# core of each image, with the shell netlist put back unchanged
$(SYNTH)/gw_top_%.digest: FORCE
	@mkdir -p $(@D)
	@$(PYTHON) scripts/stamp.py $@ $(RTL_COMMON) $(RTL_CORE) rtl/gw_top.v rtl/shell/gw_shell.v flow/flow.mk \
	    scripts/core_names.py -- $* "$(shell yosys -V)"

$(SYNTH)/gw_top_%.json: $(SYNTH)/gw_top_%.digest $(SYNTH)/gw_shell.json
	yosys -q -l $(SYNTH)/gw_top_$*.log -p "read_json $(SYNTH)/gw_shell.json; design -save shell; design -reset; \
	    read_verilog -DSYNTH -lib rtl/shell/gw_shell.v; \
	    read_verilog -DSYNTH $(RTL_COMMON) $(RTL_CORE) rtl/gw_top.v; \
	    chparam -set VARIANT $(call variant_value,$*) gw_top; \
	    synth_ecp5 -nowidelut -top gw_top; \
	    design -copy-from shell -as gw_shell gw_shell; \
	    hierarchy -top gw_top; flatten; opt_clean; \
	    tee -o $(SYNTH)/gw_top_$*_stat.txt stat; \
	    write_json $(SYNTH)/gw_top_$*_flat.json"
	$(PYTHON) scripts/core_names.py $(SYNTH)/gw_top_$*_flat.json $@

synth: $(foreach v,$(VARIANTS),$(SYNTH)/gw_top_$(v).json)
	$(PYTHON) scripts/core_names.py --selftest

# every pipeline owns its configuration copies and no other pipeline reads them
.PHONY: copies
copies: $(foreach v,$(VARIANTS),$(SYNTH)/gw_top_$(v).json)
	$(PYTHON) scripts/check_copies.py $^
	$(PYTHON) scripts/check_copies.py --selftest $^

# pack only, as CI runs it
$(PNR)/pack_%.log: $(SYNTH)/gw_top_%.json $(LPF) $(PNR)/shell_ties.py
	@mkdir -p $(@D)
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pre-pack $(PNR)/shell_ties.py --pack-only --threads 1 \
	    > $@ 2>&1 || (tail -20 $@; exit 1)

pack: $(foreach v,$(VARIANTS),$(PNR)/pack_$(v).log)

# Full-size place and route. The GRE image is routed first on every seed, the
# shell placement of its committed seed is extracted and locked for the UDP
# image, and the two routed shells are then compared cell by cell.
COMMITTED_SEED := 1
PNR_FLAGS = $(DEVICE) --lpf $(LPF) --threads 1

# Both images use the static placer. Before the frame-buffer RAM windows it
# never spread the RAM cells of the UDP image around the locked shell cells
# (overlap stuck at 38.9% after 1,400 iterations), and the UDP image used the
# analytic placer. With the windows it placed every seed of the UDP netlist of
# 188c2d5 around the shell of GRE seed 1, at 144.9 to 152.3 MHz on core_clk
# where the analytic placer gave 126.5 to 138.9
# (runs/2026-12-23_release_1_4_rerun.md).
GRE_PLACER := --placer static
UDP_PLACER := --placer static

# Both images get the same ties before packing, so the packer builds the same
# shell clusters in each (see scripts/shell_lock.py).
$(PNR)/shell_ties.py: $(SYNTH)/gw_shell.json scripts/shell_lock.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/shell_lock.py ties $< $@

# The placers' refinement pass can push a shell cell a tile or two out of its
# region, so constraints/region_repair.py puts such cells back before routing.
# In the UDP image the shell is locked, and a locked cell outside fails the run.
$(PNR)/gre_s%/done: $(SYNTH)/gw_top_gre.json $(LPF) constraints/floorplan.py constraints/region_repair.py \
	    $(PNR)/shell_ties.py
	@mkdir -p $(@D)
	$(PYTHON) constraints/region_repair.py --selftest
	-nextpnr-ecp5 $(PNR_FLAGS) $(GRE_PLACER) --json $< --pre-pack $(PNR)/shell_ties.py \
	    --pre-place constraints/floorplan.py --pre-route constraints/region_repair.py --seed $* \
	    --report $(@D)/report.json --detailed-timing-report --write $(@D)/routed.json --textcfg $(@D)/gw_top.config \
	    --placed-svg $(@D)/placed.svg > $(@D)/nextpnr.log 2>&1; echo $$? > $(@D)/exit_code
	@touch $@

# The lock binds every shell cluster whole, at the BELs of the GRE image,
# because the analytic placer moves a cluster by its root and unbinds locked
# members with it.
$(PNR)/shell_lock.py: $(PNR)/gre_s$(COMMITTED_SEED)/done scripts/shell_lock.py constraints/floorplan.py
	$(PYTHON) scripts/shell_lock.py lock $(PNR)/gre_s$(COMMITTED_SEED)/routed.json constraints/floorplan.py $@

$(PNR)/udp_s%/done: $(SYNTH)/gw_top_udp.json $(LPF) $(PNR)/shell_ties.py $(PNR)/shell_lock.py \
	    constraints/region_repair.py
	@mkdir -p $(@D)
	-nextpnr-ecp5 $(PNR_FLAGS) $(UDP_PLACER) --json $< --pre-pack $(PNR)/shell_ties.py \
	    --pre-place $(PNR)/shell_lock.py --pre-route constraints/region_repair.py --seed $* \
	    --report $(@D)/report.json --detailed-timing-report --write $(@D)/routed.json --textcfg $(@D)/gw_top.config \
	    --placed-svg $(@D)/placed.svg > $(@D)/nextpnr.log 2>&1; echo $$? > $(@D)/exit_code
	@touch $@

pnr: $(foreach v,$(VARIANTS),$(foreach s,$(SEEDS),$(PNR)/$(v)_s$(s)/done))
	$(PYTHON) scripts/timing_summary.py $(PNR) $(VARIANTS) -- $(SEEDS)
	$(PYTHON) scripts/timing_summary.py --selftest $(PNR)/gre_s$(COMMITTED_SEED)/nextpnr.log
	$(PYTHON) scripts/check_crossings.py $(foreach v,$(VARIANTS),$(PNR)/$(v)_s$(COMMITTED_SEED)/report.json)
	$(PYTHON) scripts/check_crossings.py --selftest $(PNR)/gre_s$(COMMITTED_SEED)/report.json
	$(PYTHON) scripts/compare_shell.py $(PNR)/gre_s$(COMMITTED_SEED)/routed.json $(PNR)/udp_s$(COMMITTED_SEED)/routed.json
	$(PYTHON) scripts/compare_shell.py --selftest $(PNR)/udp_s$(COMMITTED_SEED)/routed.json
	status=0; for run in $(foreach v,$(VARIANTS),$(foreach s,$(SEEDS),$(v)_s$(s))); do \
	    $(PYTHON) scripts/check_copies.py $(SYNTH)/gw_top_$${run%_s*}.json --routed $(PNR)/$$run/routed.json || status=1; \
	done; exit $$status
	$(PYTHON) scripts/check_copies.py --selftest $(SYNTH)/gw_top_udp.json --routed $(PNR)/udp_s$(COMMITTED_SEED)/routed.json
	$(PYTHON) scripts/check_shell_members.py $(SYNTH)/gw_shell.json constraints/floorplan.py \
	    $(foreach v,$(VARIANTS),$(foreach s,$(SEEDS),$(PNR)/$(v)_s$(s)/routed.json))
	$(PYTHON) scripts/check_shell_members.py --selftest $(SYNTH)/gw_shell.json constraints/floorplan.py \
	    $(PNR)/udp_s$(COMMITTED_SEED)/routed.json

# the shell membership check on its small routed fixture, which needs no place and route
SHELL_MEMBERS := tests/cases/shell_members

.PHONY: shell-members-selftest
shell-members-selftest:
	$(PYTHON) scripts/check_shell_members.py $(SHELL_MEMBERS)/gw_shell.json constraints/floorplan.py \
	    $(SHELL_MEMBERS)/routed.json
	$(PYTHON) scripts/check_shell_members.py --selftest $(SHELL_MEMBERS)/gw_shell.json constraints/floorplan.py \
	    $(SHELL_MEMBERS)/routed.json

$(PNR)/%.bit: $(PNR)/%/done
	ecppack --compress $(PNR)/$*/gw_top.config $@

bitstreams: $(foreach v,$(VARIANTS),$(PNR)/$(v)_s$(COMMITTED_SEED).bit)
