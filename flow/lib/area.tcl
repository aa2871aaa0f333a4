# Cell area with scan flops

# Area of an instance's master, or of its scan twin where one exists
proc scan_area {master} {
  set name [$master getName]
  if {[regsub {^sg13g2_df} $name {sg13g2_sdf} twin]} {
    set scan_master [[ord::get_db] findMaster $twin]
    if {$scan_master ne "NULL"} { set master $scan_master }
  }
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

# Standard-cell area with every flop at its scan area, and macro area, in um2
proc design_area {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macros [expr {$macros + [$master getWidth] * [$master getHeight] / 1e6}]
    } elseif {[$master isCore]} {
      set cells [expr {$cells + [scan_area $master]}]
    }
  }
  return [list $cells $macros]
}

# Cell counts by kind
proc netlist_counts {} {
  set counts [dict create all 0 buffers 0 ties 0 logic 0 flops 0 gates 0 macros 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    dict incr counts all
    if {[regexp {^sg13g2_buf_} $name]} {
      dict incr counts buffers
    } elseif {[regexp {^sg13g2_tie} $name]} {
      dict incr counts ties
    } else {
      dict incr counts logic
    }
    if {[regexp {^sg13g2_s?df} $name]} { dict incr counts flops }
    if {[regexp {gcp_} $name]} { dict incr counts gates }
  }
  return $counts
}
