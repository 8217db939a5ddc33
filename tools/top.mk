# synthesis of the top with the tiles and SRAMs as black boxes: top, SDC, output folder, tile Liberty, sources
synthesize_top = $(SYNTHESIS_EXE) --run-record $(3)/synth.run.json tools/synth_top.tcl $(1) $(2) $(3) $(4) $(5) > $(3)/synth.log 2>&1 || (tail -20 $(3)/synth.log; exit 1)
