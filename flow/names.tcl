# instances named like a net
# a Verilog netlist can't hold both, and both simulators reject it, so such an instance takes a suffix
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    incr renamed
  }
}
puts "instances renamed apart from nets: $renamed"
