# Core timing view check

# Return the clock-to-output delays of a Liberty file as a dict: pin,clock,kind -> values
proc clock_to_output {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set arcs [dict create]
  set pin ""
  set related ""
  set type ""
  set table ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> name]} {
      set table $name
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
      if {$type in {rising_edge falling_edge}} {
        dict set arcs "$pin $related $table" [split [string map {" " ""} $values] ","]
      }
      set table ""
    }
  }
  return $arcs
}

lassign $argv slow_lib typ_lib fast_lib
foreach corner {slow typ fast} path [list $slow_lib $typ_lib $fast_lib] {
  set arcs($corner) [clock_to_output $path]
  puts "check_core_views: $path has [dict size $arcs($corner)] clock-to-output tables"
}
if {[dict size $arcs(slow)] == 0} {
  puts "check_core_views: FAIL, no clock-to-output arc in $slow_lib"
  exit 1
}

# Check every table, value by value: fast below typical below slow
set failures 0
dict for {arc slow_values} $arcs(slow) {
  set missing 0
  foreach corner {typ fast} {
    if {![dict exists $arcs($corner) $arc]} {
      puts "check_core_views: FAIL, $arc is missing from the $corner view"
      incr missing
    }
  }
  if {$missing} {
    incr failures
    continue
  }
  set typ_values [dict get $arcs(typ) $arc]
  set fast_values [dict get $arcs(fast) $arc]
  foreach slow $slow_values typ $typ_values fast $fast_values {
    if {$fast eq "" || $typ eq "" || !($fast < $typ && $typ < $slow)} {
      puts "check_core_views: FAIL, $arc is $fast (fast), $typ (typical), $slow (slow) ns"
      incr failures
      break
    }
  }
}

# Report the largest clock-to-output at each corner
foreach corner {slow typ fast} {
  set worst 0.0
  set worst_arc ""
  dict for {arc values} $arcs($corner) {
    foreach value $values {
      if {$value > $worst} {
        set worst $value
        set worst_arc $arc
      }
    }
  }
  puts [format "check_core_views: %-4s largest clock-to-output %.3f ns (%s)" $corner $worst $worst_arc]
}
if {$failures} {
  puts "check_core_views: FAIL, $failures tables out of order"
  exit 1
}
puts "check_core_views: PASS, [dict size $arcs(slow)] tables faster at every faster corner"
