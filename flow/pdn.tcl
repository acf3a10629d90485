# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of the slice and of the top
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$::env(LEVEL) eq "slice"} {

  # --------------------------------------------------------------------------
  # Slice: rails, M5 and M6 straps, M6 straps as pins
  # --------------------------------------------------------------------------
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504 \
    -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # SRAM supply pins are M4 bars across the macro. The grid's halo stays
  # inside the rows' keep-out, or the rails beside an SRAM lose their vias up.
  define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE \
    -halo {1 1}
  add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
  add_pdn_connect -grid sram -layers {M4 M5}
  add_pdn_connect -grid sram -layers {M5 M6}

} else {

  # --------------------------------------------------------------------------
  # Top: channel rails and straps, M7 over the die, M8 and M9 under the bumps
  # --------------------------------------------------------------------------
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.456 -pitch 4.0 -offset 1.0

  # M8 and M9 straps come in pairs, VDD a quarter pitch below (west of) each
  # bump centre and VSS a quarter pitch above (east of) it, so every bump pad
  # of 16 um covers whole straps of both nets. The pitch is 5 um because the
  # rules allow no strap wider than 2 um, and the 1.1 um gaps keep 0.1 um
  # over the 1 um spacing of wide M8 and M9.
  set bumps {}
  set handle [open $::env(BUMP_MAP)]
  gets $handle
  while {[gets $handle line] >= 0} {
    lappend bumps [split $line ,]
  }
  close $handle
  set first_x [tcl::mathfunc::min {*}[lmap bump $bumps {lindex $bump 2}]]
  set first_y [tcl::mathfunc::min {*}[lmap bump $bumps {lindex $bump 3}]]
  set upper_width 1.4
  set upper_pitch 5.0
  set upper_spacing [expr {$upper_pitch / 2 - $upper_width}]
  set offset_x [expr {fmod($first_x - $upper_pitch / 4 - $upper_width / 2, $upper_pitch)}]
  set offset_y [expr {fmod($first_y - $upper_pitch / 4 - $upper_width / 2, $upper_pitch)}]
  # They run to the die's edge, since a bump row near the edge has pads that
  # reach past the core.
  add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_spacing \
    -pitch $upper_pitch -offset $offset_y -starts_with POWER -extend_to_boundary
  add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_spacing \
    -pitch $upper_pitch -offset $offset_x -starts_with POWER -extend_to_boundary

  # V6 and V8 cuts at pdngen's own pitch break the deck's spacing rules.
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # The slices' M6 pins take the M7 straps that pass over them.
  define_pdn_grid -name slices -macro -cells {junco_slice} -voltage_domains CORE
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# ----------------------------------------------------------------------------
# Every bump over whole M8 and M9 straps of its own net
# ----------------------------------------------------------------------------
if {$::env(LEVEL) eq "top"} {
  set block [ord::get_db_block]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M8" || $layer eq "M9"} {
          lappend straps [list $net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set missing 0
  foreach bump $bumps {
    lassign $bump name net x y size
    set half [ord::microns_to_dbu [expr {$size / 2.0}]]
    set cx [ord::microns_to_dbu $x]
    set cy [ord::microns_to_dbu $y]
    foreach layer {M8 M9} {
      set found 0
      foreach strap $straps {
        lassign $strap strap_net strap_layer x0 y0 x1 y1
        if {$strap_net ne $net || $strap_layer ne $layer} {
          continue
        }
        # A whole strap lies across the pad: inside it in width, through it in length.
        if {$layer eq "M9" && $x0 >= $cx - $half && $x1 <= $cx + $half && $y0 <= $cy - $half && $y1 >= $cy + $half} {
          set found 1
        }
        if {$layer eq "M8" && $y0 >= $cy - $half && $y1 <= $cy + $half && $x0 <= $cx - $half && $x1 >= $cx + $half} {
          set found 1
        }
      }
      if {!$found} {
        puts "bump $name ($net) has no whole $layer strap of its net under it"
        incr missing
      }
    }
  }
  if {$missing > 0} {
    error "$missing bump and layer pairs have no strap of their net"
  }
  puts "pdn: [llength $bumps] bumps, each over M8 and M9 straps of its net"
}
