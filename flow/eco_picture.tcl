# Picture of a metal-only ECO

# The layout viewer stays open after a script error, so every error is caught and ends the
# session. Its exit status is always 0, so the caller checks the images and this log.
if {[catch {

  foreach name {KIT_PLATFORM PICTURE_DEF PICTURE_SPARES PICTURE_NETS PICTURE_PNG PICTURE_ZOOM_PNG} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set kit $::env(KIT_PLATFORM)
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $kit/lef/fakeram_256x64.lef
  read_lef $kit/lef/fakeregfile_128x64.lef
  read_def $::env(PICTURE_DEF)
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]

  # Read the used spare cells and the changed nets
  proc read_names {path} {
    set handle [open $path]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
  }
  set spares [read_names $::env(PICTURE_SPARES)]
  set nets [read_names $::env(PICTURE_NETS)]
  if {[llength $spares] == 0} {
    error "no used spare cell in $::env(PICTURE_SPARES)"
  }

  # Show cells and macros without wires, then mark the changed nets and the used spares
  set options {}
  foreach {control value} {
    "Shape Types/Routing/*" false "Nets/Power" false "Nets/Ground" false
    "Instances/Physical/*" false "Misc/Instances/*" false "Misc/Scale bar" true
  } {
    lappend options -display_option [list $control $value]
  }
  foreach name $nets {
    if {[$block findNet $name] ne "NULL"} {
      gui::highlight_net $name 1
    }
  }
  set clusters [dict create]
  set box {}
  foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name"
    }
    gui::highlight_inst $name 0
    set cell [$inst getBBox]
    set corners [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    if {$box eq {}} {
      set box $corners
    } else {
      set box [list [expr {min([lindex $box 0], [$cell xMin])}] [expr {min([lindex $box 1], [$cell yMin])}] \
        [expr {max([lindex $box 2], [$cell xMax])}] [expr {max([lindex $box 3], [$cell yMax])}]]
    }
    regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} $name - cluster
    dict lappend clusters $cluster $inst
  }

  # Label each cluster on the whole layout
  dict for {cluster insts} $clusters {
    lassign [[lindex $insts 0] getLocation] x y
    gui::add_label [expr {double($x) / $micron}] [expr {double($y) / $micron + 3}] "$cluster: [llength $insts] spares used"
  }
  set die [$block getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $micron}}]
  save_image -area $area -width 1400 {*}$options [file normalize $::env(PICTURE_PNG)]

  # Label each used spare in a close view of them
  gui::clear_labels
  foreach name $spares {
    set cell [[$block findInst $name] getBBox]
    gui::add_label [expr {double([$cell xMin]) / $micron}] [expr {double([$cell yMax]) / $micron}] \
      [regsub {^spare_} $name {}]
  }
  set margin 1.5
  lassign [lmap value $box {expr {double($value) / $micron}}] x0 y0 x1 y1
  save_image -area [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -width 1000 {*}$options [file normalize $::env(PICTURE_ZOOM_PNG)]

  foreach path [list $::env(PICTURE_PNG) $::env(PICTURE_ZOOM_PNG)] {
    if {![file exists $path]} {
      error "no image written to $path"
    }
  }
  puts "picture: [llength $spares] used spare cells in [dict size $clusters] clusters, [llength $nets] changed nets"

} message]} {
  puts "picture: FAIL: $message"
}
exit
