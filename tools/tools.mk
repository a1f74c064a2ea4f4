# Tools and their options, included by the root Makefile

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Thread counts stay pinned so that runs repeat and share the machine
SYNTH_THREADS ?= 4
PNR_THREADS ?= 8

# Synthesis runs a script that reads its inputs from the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_EFFORT ?= high
SYNTH_GOAL ?= speed

# Place and route runs one flow script a stage and stops on a Tcl error. The steps that need
# the tool's own commands are procedures in PNR_HOOKS, which the flow sources.
PNR_HOOKS := tools/pnr_hooks.tcl
PNR_RUN = PNR_HOOKS=$(PNR_HOOKS) $(PNR) -threads $(PNR_THREADS) -no_splash -no_init -exit

# Pictures and DEF reading stay with the open tools
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen timeout 600 $(VIEWER) -no_splash -no_init -exit
# Highlights need the viewer's window, drawn off screen
VIEWER_GUI_RUN = QT_QPA_PLATFORM=offscreen timeout 600 $(VIEWER) -gui -no_splash -no_init -exit

# The hold stage's and the final SPEF come from OpenRCX, the extractor that sign-off runs.
# laypnr's own extraction of the release 1.1 top, with the same rules file and via resistances,
# gave 9% more capacitance (22% on M2) and the worst setup path 16 ps less slack.
RCX := openroad
RCX_THREADS ?= 4
RCX_RUN = $(RCX) -threads $(RCX_THREADS) -no_splash -no_init -exit
