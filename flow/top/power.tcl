source [file join [file dirname [info script]] setup.tcl]
read_db [stage_db $level floorplan]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own rows get the bank's pattern (rails, M5 and M6 straps). M7
# straps run north to south over the top's rows, and the bank grid below
# puts its own over the banks. M8 and M9 carry the supply along and across the strip, and M9 holds the
# top's supply pins.
# Cut pitches keep the deck's via spacing above M6, which pdngen's default
# arrays break: V6 and V7 cuts are 32 nm with 45 nm spacing (0.078 um), V8
# cuts 40 nm with 57 nm spacing, rounded up to 0.114 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
# Over each bank the M7 straps are twice as dense as in the core grid, and
# one pair is centred on the bank's middle column, where its logic sits
# between the arrays and where sign-off draws the bank's current into its
# M6 pins. With the core grid's 10.8 um pitch alone, the bank's M6 pins
# carried that current up to 4.7 um to the nearest strap, and the drop at
# the centre of bank 1 was 2.06%.
set bank_strap_width 0.544
set bank_strap_pitch 5.4
set bank_width [[[ord::get_db] findMaster wsf_bank] getWidth]
set bank_centre [expr {double($bank_width) / 2 / [[ord::get_db_block] getDbUnitsPerMicron]}]
# pdngen counts a macro grid's offset from 0.4 um inside the instance's west
# edge. The check after pdngen catches a strap that misses the centre.
set bank_strap_offset [expr {fmod($bank_centre - $bank_strap_width / 2 - 0.4, $bank_strap_pitch)}]
define_pdn_grid -name banks -voltage_domains CORE -macro -cells wsf_bank \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid banks -layer M7 -width $bank_strap_width -spacing 0.128 -pitch $bank_strap_pitch \
  -offset $bank_strap_offset
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8} -cut_pitch 0.078

# RECALL QUEUE GRID
# The register files are 8.36 um wide, so the core grid's M7 pairs, 10.8 um
# apart, left the address store with a VDD strap over it and no VSS strap,
# and its VSS current ran along M6 to the next pair (1.93% of drop against
# the top's 2.0% share at 1,100 MHz). Their grid carries two M7 pairs of
# its own, at a quarter and three quarters of the macro's width.
set recall_strap_width 0.544
set recall_width [expr {double([[[ord::get_db] findMaster fakeregfile_128x64] getWidth]) \
  / [[ord::get_db_block] getDbUnitsPerMicron]}]
set recall_strap_pitch [expr {$recall_width / 2}]
set recall_strap_offset [expr {$recall_width / 4 - $recall_strap_width - 0.064 - 0.4}]
define_pdn_grid -name recall_queue -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid recall_queue -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_stripe -grid recall_queue -layer M7 -width $recall_strap_width -spacing 0.128 \
  -pitch $recall_strap_pitch -offset $recall_strap_offset
add_pdn_connect -grid recall_queue -layers {M4 M5}
add_pdn_connect -grid recall_queue -layers {M5 M6}
add_pdn_connect -grid recall_queue -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid recall_queue -layers {M7 M8} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Every bank must have a VDD strap on its middle column.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach bank [bank_instances] {
  set box [$bank getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set found 0
  foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M7" &&
          abs(([$shape xMin] + [$shape xMax]) / 2 - $centre) <= 0.01 * $dbu} {
        set found 1
      }
    }
  }
  if {!$found} {
    error "no M7 VDD strap on the middle column of [$bank getName]"
  }
}

# Every register file must have two M7 straps of each supply over it.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set straps 0
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7" ||
            [$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]} {
          continue
        }
        set overlap [expr {min([$shape yMax], [$box yMax]) - max([$shape yMin], [$box yMin])}]
        if {$overlap >= 0.9 * ([$box yMax] - [$box yMin])} {
          incr straps
        }
      }
    }
    puts "$level power: [$inst getName] has $straps $net straps on M7"
    if {$straps < 2} {
      error "[$inst getName] has $straps $net straps on M7 over it, expected 2"
    }
  }
}

save_stage $level power
