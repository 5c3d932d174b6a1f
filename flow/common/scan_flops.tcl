# scan flops
# ASAP7's SDFH has the pins of DFFHQN plus SE and SI and also drives only QN,
# so each flop is rebuilt under its own name with the same nets. SI stays open
# until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan flops: the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# clock gate test enables
# Synthesis ties SE low on the gates that it adds. In shift every register
# must be clocked, so those enables join scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    $pin connect $scan_enable
    incr gates
    continue
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      $pin disconnect
      $pin connect $scan_enable
      incr gates
      break
    }
  }
}

# flops left without scan
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain [$inst getName]
  }
}
puts "scan flops: $swapped flops replaced, $gates clock gates on scan_en, [llength $plain] sequential cells without scan"
foreach name [lrange $plain 0 19] {
  puts "  no scan: $name"
}
