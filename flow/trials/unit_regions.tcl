# Region members restored after each stage reads its database
# The scan swap makes every flop anew, outside any group, so a unit's flops would leave its
# region from global placement on. Each time a stage reads its database, every cell named
# for a unit that has a region is put back into that region's group. The flow itself would
# need the swap to keep the group of each flop before a region could be adopted.
proc restore_unit_regions {args} {
  set block [ord::get_db_block]
  set groups [$block getGroups]
  if {[llength $groups] == 0} {
    return
  }
  set restored 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach group $groups {
      if {[string first [$group getName]. [$inst getName]] == 0} {
        $group addInst $inst
        incr restored
        break
      }
    }
  }
  puts "Regions: $restored cells put back into their units' regions"
}
trace add execution read_db leave restore_unit_regions
