# Scan flop swap

# Swap each flop by odb, since scan_replace crashes on this kit once the grid exists.
# Each scan input is looped back from its own output until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "scan swap: no net $scan_enable_port"
}
array set twin $scan_twins
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists twin($master)]} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin($master)] $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  set loop [[$scan_inst findITerm Q] getNet]
  if {$loop eq "NULL"} {
    set loop [[$scan_inst findITerm Q_N] getNet]
  }
  [$scan_inst findITerm SCD] connect $loop
  incr swapped
}
puts "scan swap: $swapped flops swapped"
