# Cone mapping onto spare masters, by synthesis
spare_map_run = $(SYNTH_EXE) $(CURDIR)/tools/spare_map.tcl
