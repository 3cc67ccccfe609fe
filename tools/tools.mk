# Tool commands

# Synthesis: gatesyn runs the Tcl script with the words that follow it
SYNTH_RUN := gatesyn

# Layout: laypnr runs OpenROAD Tcl; stage scripts take their files from STAGE_INPUT and STAGE_OUTPUT
PNR_RUN := laypnr -exit -no_splash -threads 8

# Tool versions, which every stage counts among its inputs
TOOL_VERSIONS := gatesyn --version; laypnr --version
