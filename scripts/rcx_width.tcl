# extracted resistance and capacitance of a 200 um M6 run at the default width (0.032 um) and at
# 0.16 um, the next width in the technology LEF's width table, with the platform's extraction rules
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] rcx_width]
set dbu [$block getDbUnitsPerMicron]
$block setDieArea [odb::Rect x 0 0 [expr {300 * $dbu}] [expr {20 * $dbu}]]
set m6 [[$db getTech] findLayer M6]
create_ndr -name WIDE_M6 -width {M6 0.16} -spacing {M6 0.072}
set rule [$block findNonDefaultRule WIDE_M6]
set master [$db findMaster BUFx2_ASAP7_75t_R]

foreach {name y} {default_width 5 wide 12} {
  set net [odb::dbNet_create $block $name]
  foreach {suffix x pin} {driver 1 Y load 201 A} {
    set inst [odb::dbInst_create $block $master ${name}_$suffix]
    $inst setLocation [expr {$x * $dbu}] [expr {$y * $dbu}]
    $inst setPlacementStatus PLACED
    [$inst findITerm $pin] connect $net
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  if {$name eq "wide"} {
    $net setNonDefaultRule $rule
    $encoder newPath $m6 ROUTED [$rule getLayerRule $m6]
  } else {
    $encoder newPath $m6 ROUTED
  }
  $encoder addPoint [expr {round(1.2 * $dbu)}] [expr {round(($y + 0.1) * $dbu)}]
  $encoder addPoint [expr {round(201.2 * $dbu)}] [expr {round(($y + 0.1) * $dbu)}]
  $encoder end
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach name {default_width wide} {
  set net [$block findNet $name]
  set resistance 0.0
  foreach segment [$net getRSegs] {
    set resistance [expr {$resistance + [$segment getResistance 0]}]
  }
  set capacitance [$net getTotalCapacitance]
  puts [format "rcx_width: %-13s width %.3f um, 200 um of M6: %.1f ohm, %.2f fF" $name \
    [expr {$name eq "wide" ? 0.16 : 0.032}] $resistance $capacitance]
}
