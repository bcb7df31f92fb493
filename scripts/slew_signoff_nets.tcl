# OpenSTA on sign-off's netlist and SPEF at one corner: the pins over the transition limit with
# their nets and drivers, then the pins of SLEW_PINS and the nets of SLEW_NETS
# run from the repository's root (sta -threads 4 -exit scripts/slew_signoff_nets.tcl)

set corner $::env(SLEW_CORNER)
set signoff_dir $::env(SLEW_SIGNOFF_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {LVT SLVT} {
  foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz \
    SEQ 220123.lib SIMPLE 211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$version
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $::env(SLEW_TILE_LIB)
set_cmd_units -time ps -capacitance fF -resistance kOhm

read_verilog $signoff_dir/layout/final.v
link_design yapok_mscg
read_spef $signoff_dir/parasitics/$corner.spef

set ::clock_tree_built 1
source flow/constraints/yapok_mscg_func.sdc
set_propagated_clock [all_clocks]

if { [info exists ::env(SLEW_REPLACE)] } {
  foreach {inst cell} $::env(SLEW_REPLACE) {
    replace_cell $inst $cell
  }
}
if { [info exists ::env(SLEW_CALCULATOR)] } {
  set_delay_calculator $::env(SLEW_CALCULATOR)
}

# violators as the checker lists them
sta::redirect_string_begin
report_check_types -max_slew -violators -max_count 100000 -no_line_splits -digits 2
set listing [sta::redirect_string_end]

set nets {}
foreach line [split $listing "\n"] {
  if { ![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> name limit slew slack] } {
    continue
  }
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  puts [format "pin %s %s slew %.1f limit %.1f driver %s %s net %s fanout %d" $corner $name \
    $slew $limit [get_full_name $driver] [get_property $cell ref_name] [get_full_name $net] $loads]
  if { [get_full_name $net] ni $nets } {
    lappend nets [get_full_name $net]
  }
}

# each net once: capacitance as the timer sees it and the driver's slews
foreach name $nets {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set input_slew 0
  set input_pin ""
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set slew [get_property $input slew_max]
    if { $slew > $input_slew } {
      set input_slew $slew
      set input_pin $input
    }
  }
  sta::redirect_string_begin
  report_net -digits 3 $name
  set text [sta::redirect_string_end]
  set pin_cap ""
  set wire_cap ""
  regexp {Pin capacitance:\s*([\d.]+)} $text -> pin_cap
  regexp {Wire capacitance:\s*([\d.]+)} $text -> wire_cap
  set feeder -
  set feeder_cell -
  set feeders [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input_pin] \
    -filter "direction == output"]
  if { [llength $feeders] == 1 } {
    set feeder [get_full_name $feeders]
    set feeder_cell [get_property [get_cells -of_objects $feeders] ref_name]
  }
  puts [format "net %s %s driver %s %s input slew %.1f from %s %s output slew %.1f" $corner \
    $name [get_full_name $driver] [get_property $cell ref_name] $input_slew $feeder $feeder_cell \
    [get_property $driver slew_max]]
  puts [format "net %s %s pin cap %s wire cap %s" $corner $name $pin_cap $wire_cap]
}

# named load pins at this corner, violating or not
if { [info exists ::env(SLEW_PINS)] } {
  set channel [open $::env(SLEW_PINS)]
  foreach name [split [read $channel] "\n"] {
    if { $name eq "" } {
      continue
    }
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    set port [get_lib_pins */$ref/[get_property $pin lib_pin_name]]
    puts [format "load %s %s slew %.1f pin cap %s driver slew %.1f" $corner $name \
      [get_property $pin slew_max] [get_property $port capacitance] [get_property $driver slew_max]]
  }
  close $channel
}

# worst load of named nets
if { [info exists ::env(SLEW_NETS)] } {
  set channel [open $::env(SLEW_NETS)]
  foreach name [split [string trim [read $channel]] "\n"] {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set worst 0
    set loads [get_pins -of_objects $net -filter "direction == input"]
    foreach pin $loads {
      set slew [get_property $pin slew_max]
      if { $slew > $worst } {
        set worst $slew
      }
    }
    puts [format "fanout net %s %s loads %d driver %s slew %.1f worst load %.1f" $corner $name \
      [llength $loads] [get_property [get_cells -of_objects $driver] ref_name] \
      [get_property $driver slew_max] $worst]
  }
  close $channel
}
