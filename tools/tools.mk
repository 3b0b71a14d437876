# ----------------------------------------------------------------------------
# tools.mk                  Tool commands for synthesis, layout and checks
# ----------------------------------------------------------------------------

THREADS        ?= 4

# ============================================================================
# Synthesis
# ============================================================================

# $(call synthesize,OUT_DIR,SDC,RTL_FILES)
synthesize      = gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(3) \
                  > $(1)/synth.log 2>&1 || (grep -E 'ERROR|FLOW-04' $(1)/synth.log; exit 1)

# ============================================================================
# Layout
# ============================================================================

PNR             = laypnr -no_init -no_splash -threads $(THREADS) -exit

# Layout steps that need the router's own commands
FLOW_HOOKS     ?= tools/hooks
export FLOW_HOOKS

# $(call layout_netlist,DATABASE,NETLIST)
layout_netlist  = LAYOUT_DB=$(1) LAYOUT_NETLIST=$(2) $(PNR) tools/layout_netlist.tcl

# ============================================================================
# Simulation
# ============================================================================

# $(call simulate,FILE_LIST,TOP,SEED)
simulate        = poppy sim --threads $(THREADS) --build-threads $(THREADS) -f $(1) --top $(2) --seed $(3)

# Four-state run of RTL or netlist with the kit's cell and SRAM models
KIT_VERILOG     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_MODELS      = -v $(KIT_VERILOG)/sg13g2_stdcell.v -v $(KIT_VERILOG)/sg13g2_udp.v \
                  $(foreach sram,512x16 256x32 512x32,$(SRAM_VERILOG)/RM_IHPSG13_1P_$(sram)_c2_bm_bist.v) \
                  $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# $(call four_state,TOP,FILES,PLUSARGS)
# SIM_DEFINES selects a patched copy's part (WFP_PART=125)
four_state      = poppy sim --threads 1 -DFUNCTIONAL $(addprefix -D,$(SIM_DEFINES)) --timescale 1ns/1ps \
                  --top $(1) $(KIT_MODELS) $(2) $(3)

# Scan shift bench; checks/scan_shift.py fills in {files} and {top}
SCAN_SIM        = poppy sim -nospecify --threads 2 --build-threads 2 -f {files} --top {top}

# The capture check's RTL reference, beside SCAN_SIM's netlist run. Its
# assertions are left out, because a loaded state need not be one that the
# design reaches, and the RTL's invariants fail there.
SCAN_REFERENCE_SIM = poppy sim -nospecify --no-assert --threads 2 --build-threads 2 -f {files} --top {top}

# The register pairing of a synthesized netlist and of the layouts made from
# it: synthesis's record of each RTL bit's flip-flop and polarity, which the
# equivalence checker takes as its hints
# $(call register_pairing,SYNTH_DIR)
register_pairing = $(1)/stages/ladder.txt

# RTL bits that the 125 MHz part's flip-flops hold as complements, from its
# proof against release 2.2
PART_COMPLEMENTS = $(shell python3 tools/register_pairing.py --part-complements)

# ============================================================================
# Equivalence
# ============================================================================

# The RTL against the synthesized netlist, and that against the placed one
# $(call prove_equal,WORK_DIR,SYNTHESIZED,STAGES_DIR,PLACED,RTL_FILES)
prove_equal     = python3 tools/equivalence.py --work $(1) --synthesized $(2) --stages $(3) \
                  --placed $(4) --threads $(THREADS) --wall 1800 $(5)

# One unit against its release 2.1 RTL, register by register, clock gates
# taken as enables
# $(call prove_unit,UNIT,WORK_DIR)
prove_unit      = python3 tools/unit_equivalence.py --unit $(1) --work $(2) --threads $(THREADS) --wall 1800 \
                  $(addprefix --golden-patch ,$(RELEASE21_MENDS))

# The final netlist against release 2.1's synthesized netlist, register by
# register, clock gates taken as enables
# $(call prove_since21,GOLDEN,FINAL,WORK_DIR)
prove_since21   = python3 tools/since21_equivalence.py --golden $(1) --final $(2) --work $(3) \
                  --threads $(THREADS) --wall 1800

# The 125 MHz part's final netlist against release 2.2's, register by
# register, with the ten changed range_scale flip-flops held as complements
# $(call prove_part,GOLDEN,FINAL,WORK_DIR)
prove_part      = python3 tools/part_equivalence.py --golden $(1) --final $(2) --work $(3) \
                  --threads $(THREADS) --wall 1800

# ============================================================================
# Scripting
# ============================================================================

# Python with the klayout module, for the checks that read the GDS
PYTHON_EXE     ?= /opt/eda/bin/python3
