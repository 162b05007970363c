# Before detailed placement of the array: a site of padding on the right of
# every logic cell of the input stream's entry delay lines. The detailed router
# left its last violations of the frozen outline's first layout (14 shorts
# among them) inside these lines, whose read multiplexers and slot registers
# the placer packs side by side, so their pins leave it no room (runs:
# array_frozen). The registers, wider and with fewer pins, are not padded,
# since the strip is about two thirds full. The padding holds for detailed placement and its
# improvement here; later legalization sees only the cells that it moves.

set pad_sites 1
set padded 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [[$inst getMaster] isSequential]} continue
    if {![regexp {^u_stream_input/g_entry\\\[[0-9]+\\\]\.u_line/} [$inst getName]]} continue
    dpl::set_padding_inst $inst 0 $pad_sites
    incr padded
}
if {$padded == 0} { utl::error FLW 951 "pre_dpl: no cell of an entry delay line found to pad" }
puts "pre_dpl: $padded cells of the entry delay lines padded by $pad_sites site on the right"
