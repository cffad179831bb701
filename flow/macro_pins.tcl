# =============================================================================
# macro_pins.tcl
# Read registers and pin buffers against the SRAM pins
# =============================================================================

source $::env(ETR_SETUP_TCL)

# A spot just outside the keep-out ring, across the macro edge from a pin (um)
proc etr_pin_spot {iterm} {
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set reach [etr_dbu [expr {$::etr_macro_keepout + 2.0}]]
  set gaps [list \
    [expr {abs($y - [$box yMin])}] [list $x [expr {[$box yMin] - $reach}]] \
    [expr {abs([$box yMax] - $y)}] [list $x [expr {[$box yMax] + $reach}]] \
    [expr {abs($x - [$box xMin])}] [list [expr {[$box xMin] - $reach}] $y] \
    [expr {abs([$box xMax] - $x)}] [list [expr {[$box xMax] + $reach}] $y]]
  set nearest [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
  return [list [etr_um [lindex $nearest 0]] [etr_um [lindex $nearest 1]]]
}

proc etr_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc etr_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Macro instance names hold no brackets, and a bus bit matches as written
proc etr_sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set macros {}
foreach inst [[etr_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# -----------------------------------------------------------------------------
# Read registers
# -----------------------------------------------------------------------------
# Every read port is captured in one flip-flop, which global placement put
# up to 263 um from its pin, beyond the macro's 64 fF output limit once
# routed. The flip-flop is moved to its pin, so that the macro drives a stub
# only, and a buffer that placement put between them is removed.
set moved 0
set surplus_buffers {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads [etr_loads $net]
    if {[llength $loads] != 1} {
      continue
    }
    set register [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$register getMaster] getName]]} {
      set buffer $register
      set loads [etr_loads [[$buffer findITerm X] getNet]]
      if {[llength $loads] != 1} {
        continue
      }
      set register [[lindex $loads 0] getInst]
      if {![[$register getMaster] isSequential]} {
        continue
      }
      lappend surplus_buffers [$buffer getName]
    }
    if {![[$register getMaster] isSequential]} {
      continue
    }
    lassign [etr_pin_spot $iterm] x y
    set width [[$register getMaster] getWidth]
    $register setLocation [expr {[etr_dbu $x] - $width / 2}] [etr_dbu $y]
    $register setPlacementStatus PLACED
    incr moved
  }
}
if {[llength $surplus_buffers] > 0} {
  remove_buffers {*}$surplus_buffers
}
puts "macro pins: $moved read registers moved, [llength $surplus_buffers] buffers removed"

# -----------------------------------------------------------------------------
# Pin buffers
# -----------------------------------------------------------------------------
# Each SRAM input that is not tied gets a buffer of its own beside the pin.
# The slew at the pin then no longer follows the route, and neither does the
# macro's hold time, which falls by up to 0.5 ns as that slew grows. Hold
# repair later puts its delay cells between this buffer and the pin.
set pin_buffer sg13g2_buf_4
set inserted 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[get_property [etr_sta_pin $iterm] is_clock]} {
      continue
    }
    set driver [etr_driver_pin $net]
    if {$driver eq "NULL" || [string match *tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set name [string map {. _ / _ [ _ ] _} [$macro getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell $pin_buffer -load_pins [etr_sta_pin $iterm] \
      -location [etr_pin_spot $iterm] -buffer_name pin_$name -net_name pin_$name
    incr inserted
  }
}
puts "macro pins: $inserted pin buffers ($pin_buffer)"

# Nets that now end on a register or a pin buffer far away
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
