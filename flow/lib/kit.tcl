# Kit loading and layer set-up

# Read the technology, cells and macros, one Liberty set per corner
proc read_kit {kit corners macros} {
  read_lef $kit/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell.lef
  foreach macro $macros { read_lef $kit/$macro.lef }

  define_corners {*}[dict keys $corners]
  dict for {corner names} $corners {
    lassign $names cell_corner macro_corner
    read_liberty -corner $corner $kit/sg13g2_stdcell_$cell_corner.lib
    foreach macro $macros { read_liberty -corner $corner $kit/${macro}_$macro_corner.lib }
  }
}

# Lay tracks on the cells' grid
proc make_signal_tracks {layers} {
  # Tracks at 0.48 in x and 0.42 in y meet every cell pin, where the kit's layer pitches alone miss half of them.
  foreach layer $layers {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Set wire parasitics for estimates before extraction
proc set_ihp_wire_rc {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  # Keep the technology LEF's cut resistances
  # set_layer_rc writes a via's figure into the technology, which extraction
  # and the saved database then use. The platform's 2 ohm, a tenth of the
  # LEF's 20 ohm, made the flow read hold 0.65 ns worse at a memory than
  # sign-off did.
  foreach via {Via1 Via2 Via3 Via4} { set_layer_rc -via $via -resistance 20.0E-3 }
  set_layer_rc -via TopVia1 -resistance 4.0E-3
  set_layer_rc -via TopVia2 -resistance 2.2E-3
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}
