# ============================================================================
# scan_swap.tcl: replace every DFFHQN flop by its SDFH scan twin
# ============================================================================

# SDFH has the pins of DFFHQN plus SE and SI, so odb cannot swap the master
# in place. Each flop is rebuilt under its own name on the same nets. SDFH
# has only QN, like DFFHQN, so the functional polarity is unchanged and a
# chain through QN to SI inverts at every stage.

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan enable net
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable_net
}

# Swap
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> flop vt]} {
    continue
  }
  set scan_master [$db findMaster "[dict get $scan_map $flop]_ASAP7_75t_$vt"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
puts "scan_swap: $swapped flops replaced by SDFH"
