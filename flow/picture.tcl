# Outline of every placed instance by unit, for the layout picture
source flow/common.tcl
load_stage $build/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set units {u_mesh_port mesh u_tag_pipe tag u_bank_sched sched u_dfi_path dfi u_ahb_regs ahb}
set out [open $build/picture_boxes.txt w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set group top
  if {[$master isBlock]} {
    set group macro
  } else {
    set name [$inst getName]
    foreach {prefix unit} $units {
      if {[string match $prefix.* $name]} {
        set group $unit
        break
      }
    }
  }
  set box [$inst getBBox]
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
