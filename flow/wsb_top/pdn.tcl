source flow/common.tcl
read_lef $env(SLICE_LEF)
read_db $results/2_floorplan.odb
source flow/wsb_top/grid.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 follow the rows, which exist only in the strips and
# channels. M5 straps feed them and the SRAM pins below. M6 and M7 straps run
# over the whole die and drop onto every slice M5 strap they cross. M8 and M9
# form the mesh under the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

# slices are joined from M6 onto their M5 supply pins
define_pdn_grid -name slices -voltage_domains CORE -macro -cells wsb_slice
add_pdn_connect -grid slices -layers {M5 M6}

# SRAM supply pins lie on M4, reached from the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_256x32 fakeram7_64x28} -halo $sram_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# keep-out check
# No supply shape of the top below M6 may lie inside a slice's L. The L is
# taken from each slice's M1 obstructions, placed as the instance is.
set block [ord::get_db_block]
set low_layers {M1 M2 M3 M4 M5}
set intrusions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "wsb_slice"} {
    continue
  }
  set transform [$inst getTransform]
  set arms {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "M1"} {
      set arm [$obstruction getBox]
      $transform apply $arm
      lappend arms $arm
    }
  }
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $low_layers} {
          continue
        }
        set shape [$wire getBox]
        foreach arm $arms {
          if {[$shape xMin] < [$arm xMax] && [$shape xMax] > [$arm xMin]
              && [$shape yMin] < [$arm yMax] && [$shape yMax] > [$arm yMin]} {
            incr intrusions
            if {$intrusions <= 10} {
              puts "[$inst getName]: $net [$layer getName] shape inside the L"
            }
            break
          }
        }
      }
    }
  }
}
if {$intrusions > 0} {
  error "$intrusions top supply shapes below M6 lie inside a slice"
}
puts "keep-out: no top supply shape below M6 inside a slice"

save_stage 3_pdn
