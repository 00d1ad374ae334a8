# Clock tree preparation

# estimate clock wires on M5
set_wire_rc -clock -layer M5

# Detach the SRAM clock pins, so that the tree builder does not put the
# macros on a tree of their own. The repair hook hangs them on the register
# tree.
set ::kva_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    lappend ::kva_sram_clocks [list [$inst getName] [$net getName]]
    $pin disconnect
    puts "cts_prepare: detached [$inst getName]/clk from [$net getName]"
}
