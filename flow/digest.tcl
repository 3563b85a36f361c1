# ------------------------------------------------------------------------------
# digest.tcl    Fingerprints of a stage's steps, to compare two runs
# ------------------------------------------------------------------------------

# Each call prints one line:
#
#   digest: LABEL, N instances, cells HASH, routes HASH, setup S ps, hold H ps
#
# cells hashes every instance's name, master, place and orientation in name
# order; routes hashes the global router's guides (guides), or the whole
# design in DEF with its detailed wires (wires), each written to a scratch
# file. Two runs of a stage from the same database repeat only if every
# line of the one equals the same line of the other; scripts/repeat_check
# compares them.

proc digest_file {path} {
  return [string range [lindex [exec sha1sum $path] 0] 0 11]
}

proc digest_rows {path rows} {
  set file [open $path w]
  puts $file [join [lsort $rows] \n]
  close $file
  return [digest_file $path]
}

proc flow_digest {label {routes guides}} {
  set block [ord::get_db_block]
  set scratch $::build/digest.tmp
  set rows {}
  foreach inst [$block getInsts] {
    lappend rows "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  set count [llength $rows]
  set cells [digest_rows $scratch $rows]

  switch $routes {
    guides {
      write_guides $scratch
      set route_hash [digest_file $scratch]
    }
    wires {
      write_def $scratch
      set route_hash [digest_file $scratch]
    }
    default {
      set route_hash none
    }
  }
  file delete $scratch
  puts [format "digest: %s, %d instances, cells %s, routes %s, setup %.4f ps, hold %.4f ps" \
    $label $count $cells $route_hash [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
}
