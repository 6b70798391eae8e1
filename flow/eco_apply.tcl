# Spare-cell patch on the database's netlist
# The patch connects spare cells' pins, rewires existing input pins and leaves outputs without
# readers unconnected. Every cell stays where it is, so only nets change.

# Return the net that a patch reference names
# n:NAME is a net of the patch, t:INSTANCE/PIN the net on an output pin, d:INSTANCE/PIN the
# net on an input pin before the patch, and p:PORT the net of a port.
proc eco_net {reference} {
  set block [ord::get_db_block]
  set kind [string index $reference 0]
  set name [string range $reference 2 end]
  switch -- $kind {
    n {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    t -
    d {
      set slash [string last / $name]
      set iterm [eco_iterm [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]]
      if {[$iterm getNet] eq "NULL"} {
        error "eco_apply: no net on $name"
      }
      return [$iterm getNet]
    }
    p {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco_apply: no port $name"
      }
      return [$bterm getNet]
    }
    default {
      error "eco_apply: cannot resolve $reference"
    }
  }
}

proc eco_iterm {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    error "eco_apply: no instance $instance in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_apply: $instance has no pin $pin"
  }
  return $iterm
}

# Read the patch into a list of changes, each {INSTANCE PIN REFERENCE}, where an empty
# reference leaves the pin unconnected
proc eco_changes {path} {
  set changes {}
  set patch [open $path]
  while {[gets $patch line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    switch -- [lindex $line 0] {
      use {
        foreach term [lindex $line 2] {
          lappend changes [list [lindex $line 1] {*}$term]
        }
      }
      connect {
        lappend changes [lrange $line 1 3]
      }
      disconnect {
        lappend changes [list {*}[lrange $line 1 2] {}]
      }
      default {
        close $patch
        error "eco_apply: cannot read '$line'"
      }
    }
  }
  close $patch
  return $changes
}

# Input pins that the patch drives anew, as timing endpoints and path points
proc eco_endpoints {path} {
  set pins {}
  foreach change [eco_changes $path] {
    lassign $change instance pin reference
    set iterm [eco_iterm $instance $pin]
    if {$reference ne "" && [$iterm isInputSignal]} {
      lappend pins "$instance/$pin"
    }
  }
  return $pins
}

# Apply the patch and return the names of every net that gained or lost a pin
proc eco_apply {path} {
  set changes [eco_changes $path]

  # Resolve every existing net first, since a later change may rewire the pin it names
  set targets {}
  foreach change $changes {
    lassign $change instance pin reference
    if {$reference eq "" || [string index $reference 0] eq "n"} {
      lappend targets {}
    } else {
      lappend targets [eco_net $reference]
    }
  }

  set touched [dict create]
  set connected 0
  set cleared 0
  foreach change $changes target $targets {
    lassign $change instance pin reference
    set iterm [eco_iterm $instance $pin]
    set old_net [$iterm getNet]

    # Spare cells and their tie nets are marked dont_touch against the optimizers
    [$iterm getInst] setDoNotTouch 0
    foreach net [list $old_net $target] {
      if {$net ne "" && $net ne "NULL"} {
        $net setDoNotTouch 0
      }
    }
    if {$old_net ne "NULL"} {
      dict set touched [$old_net getName] 1
      $iterm disconnect
    }
    if {$reference eq ""} {
      incr cleared
      if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        dict unset touched [$old_net getName]
        odb::dbNet_destroy $old_net
      }
      continue
    }
    if {$target eq ""} {
      set target [eco_net $reference]
    }
    $iterm connect $target
    dict set touched [$target getName] 1
    incr connected
  }
  puts "eco_apply: $connected pins connected, $cleared left unconnected, [dict size $touched] nets touched"
  return [dict keys $touched]
}
