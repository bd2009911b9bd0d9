# The tree stage's trunk buffers and their nets share names. A Verilog reader rejects a wire and a
# cell of one name, and a SPEF reader takes the net's nodes for the cell's pins, so such nets are
# renamed.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set instance_names [dict create]
  foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
  }
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $instance_names $name]} {
      set new_name ${name}_net
      while {[$block findNet $new_name] ne "NULL"} {
        append new_name _
      }
      $net rename $new_name
      incr renamed
    }
  }
  puts "Nets renamed apart from instances: $renamed"
}
