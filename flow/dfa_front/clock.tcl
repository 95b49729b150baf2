# Front clock tree: one root at the clk pin on the west edge, LVT buffers.
# The SRAMs' clock pins come off the net while the tree is built and are
# hung on the register tree after, so the builder gives them no macro tree
# of their own clocked ahead of the flops.
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set sram_clocks {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clocks $iterm
        $iterm disconnect
    }
}

# With both corners loaded the builder finds no layout for its dummy loads
# (CTS-0118), so it balances without them. The tree's wires take no wide
# rule: with one on its root nets, detailed routing ran an hour a round.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable -dont_use_dummy_load -apply_ndr none
