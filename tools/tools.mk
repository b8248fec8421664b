# ===========================================================================
# tools.mk: tool commands and their fixed options
# ===========================================================================

THREADS ?= 4

# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

SYNTH    := gatesyn
PNR      := laypnr -threads $(THREADS) -no_splash -exit
SIM      := poppy
EQUIV    := eqcheck
OPENROAD := openroad -threads $(THREADS) -no_splash -exit

# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR[,BLACKBOX])
synthesize = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) $(THREADS) $(5)

# $(call simulate,FILE_LIST,TOP,PLUSARGS)
simulate = $(SIM) sim -f $(1) --top $(2) --threads $(THREADS) --seed 1 $(3)

# $(call prove,TOP,SYNTH_DIR,NETLIST,WORK_DIR,CLOCKS[,CONSTANTS[,SCAN_PORTS[,BLACKBOX[,BOX_INPUTS]]]])
prove = tools/equiv.sh $(1) $(2) $(3) $(4) $(THREADS) "$(5)" "$(6)" "$(7)" "$(8)" "$(9)"
