# Print the flow's library settings for the unit timing script
include flow/config.mk
print:
	@echo 'SLOW_LIBS="$(SLOW_LIBS)"; REPAIR_SLOW_LIBS="$(REPAIR_SLOW_LIBS)"; CELL_LEFS="$(CELL_LEFS)"; REPAIR_LEFS="$(REPAIR_LEFS)";'
	@echo 'TECH_LEF="$(TECH_LEF)"; DFF_LIB="$(DFF_LIB)"; DONT_USE="$(DONT_USE)"; ABC_SCRIPT="$(ABC_SCRIPT)"; ADDER_MAP="$(ADDER_MAP)";'
	@echo 'TRACKS_TCL="$(TRACKS_TCL)"; RC_TCL="$(RC_TCL)"'
