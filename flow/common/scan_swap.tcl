# replaces each DFFHQN flop by the SDFH of the same drive and flavour, with SE on
# the scan enable and SI on its own QN until the chains are stitched. The
# OpenROAD scan commands fail on this kit, so the swap is done in the database.
# Flops whose names match keep (the reset synchronizer) stay as they are
proc swap_scan_flops {enable_port keep} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set port [$block findBTerm $enable_port]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on the scan enable port $enable_port"
  }
  set enable [$port getNet]

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} continue
    set name [$inst getName]
    set held 0
    foreach pattern $keep {
      if {[string match $pattern $name]} {
        set held 1
      }
    }
    if {$held} {
      incr kept
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no SDFHx${drive}_ASAP7_75t_$flavour for $name"
    }

    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable
    if {[dict get $nets QN] eq "NULL"} {
      [$scan_flop findITerm QN] connect [odb::dbNet_create $block ${name}_qn]
    }
    [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
    incr swapped
  }
  puts "scan swap: $swapped flops replaced, $kept kept"
  return $swapped
}
