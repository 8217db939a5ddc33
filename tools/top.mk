# synthesis of the top with the tiles and SRAMs as black boxes: top, SDC, output folder, tile Liberty, sources
synthesize_top = $(SYNTHESIS_EXE) --run-record $(3)/synth.run.json tools/synth_top.tcl $(1) $(2) $(3) $(4) $(5) > $(3)/synth.log 2>&1 || (tail -20 $(3)/synth.log; exit 1)

# tree options for the top
# laypnr's tree builder bounds skew (ps) only with its own -max_skew. CTS_ARGS replaces every tree option of
# the flow, so the cells are named here too.
TOP_TREE_OPTIONS = CTS_ARGS='-buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L} -max_skew 25'
