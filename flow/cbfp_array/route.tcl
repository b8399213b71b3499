# cbfp_array before global routing

# North row: one tie per tile
#
# The top ties north_res of the north row low. A tie for each pin leaves 96
# nets per tile to run along its north edge, where the tile blocks M1 to M6
# and leaves only the narrow strip to the die's edge, so every pin of a tile
# shares one tie.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set shared NULL
  foreach iterm [$inst getITerms] {
    if {![string match {north_res*} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]]} {
      continue
    }
    if {$shared eq "NULL"} {
      set shared $net
    } elseif {$net ne $shared} {
      $iterm disconnect
      $iterm connect $shared
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
    }
  }
  if {$shared ne "NULL"} {
    puts "[$inst getName]: north_res tied by one cell, [llength [$shared getITerms]] pins"
  }
}
