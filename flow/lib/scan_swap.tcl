proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# every flop becomes its scan twin in place; the scan inputs stay open until the chains are stitched
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> prefix base]} continue
    set twin [$db findMaster ${prefix}s$base]
    if {$twin eq "NULL"} {
      error "[$inst getName]: [$master getName] has no scan twin"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin $name.scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan findITerm SCE] connect $enable
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    $scan rename $name
    incr count
  }
  puts "scan: $count flops swapped to scan twins"
}
