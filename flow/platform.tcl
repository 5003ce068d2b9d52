# Kit views and settings for every stage

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# Copy the SRAM views with a readable output limit
# The SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 under a pF
# unit, which stops repair (RSZ-0169). The copy states 0.064 pF, the top of
# the pins' load table.
set sram_libs {}
file mkdir $::env(FLOW_OUT)/lib
foreach corner {slow_1p08V_125C fast_1p32V_m55C} {
  set name RM_IHPSG13_1P_512x64_c2_bm_bist_$corner.lib
  set handle [open $platform/lib/$name]
  set text [read $handle]
  close $handle
  regsub -all {max_capacitance\s*:\s*"6.4e-14"} $text {max_capacitance : 0.064} text
  # Sessions run side by side (the modes stage times three modes at once),
  # and one that truncated the copy while another read it stopped that one
  # with STA-0164. The copy is written under a name of this process and
  # renamed over the old one, which is atomic, and only when it differs.
  set path $::env(FLOW_OUT)/lib/$name
  set same 0
  if {[file exists $path]} {
    set handle [open $path]
    set same [expr {[read $handle] eq $text}]
    close $handle
  }
  if {!$same} {
    set handle [open $path.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $path.[pid] $path
  }
  lappend sram_libs $path
}

# Read timing views for the slow and fast corners
define_corners slow fast
foreach lib {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C} {
  read_liberty -corner slow $platform/lib/$lib.lib
}
read_liberty -corner slow [lindex $sram_libs 0]
foreach lib {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C} {
  read_liberty -corner fast $platform/lib/$lib.lib
}
read_liberty -corner fast [lindex $sram_libs 1]

# Keep pads, clock gates and the cells that the kit bars out of repair
# buf_1 is kept out too: the repairs chose it for fanout and long nets,
# where on the routed wires it drove up to 0.60 pF with 3.7 ns of slew
# (release run at commit 8cff119).
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_buf_1}

# Set the bounds that repair works to
# Liberty allows 2.5 ns of slew at the slow corner. Detours and the
# extraction added up to 60% to the load of nets that repair had left near
# that limit (release run at commit 8cff119), so repair holds every net to
# 1.5 ns, which stays within the limit with that excess (1.5 x 1.6 = 2.4).
# A bound of 0.75 ns put 11,942 pins over it at the first global route of
# the RTL of ac020d9 (1,416 at 1.5 ns), and repair on the global routes,
# which routes again after every repeater, did not finish in 70 minutes.
# Wires longer than 2,000 um are buffered: that is the wire a buf_2, the
# weakest repair buffer, drives within the slew bound (0.44 pF with its
# pins, at the slow corner's fitted 0.19 fF/um).
set repair_slew 1.5
set repair_wire_length 2000
proc set_repair_bounds {} {
  set_max_transition $::repair_slew [current_design]
}

# Set the wire parasitics that estimates use
# The kit flow's figures, correlated on small designs, give Metal5 half the
# capacitance that the kit's extraction finds on this design's routes
# (0.086 against 0.176 fF/um), so nets that cross the die on Metal5 around
# the SRAMs read two thirds of their extracted load (runs/12). The figures
# fitted to the extraction (flow/layer_rc.tcl) replace them on Metal2 to
# Metal5 and for the wire estimates of placement.
proc load_rc {} {
  global platform
  uplevel #0 [list source $platform/setRC.tcl]
  uplevel #0 [list source flow/layer_rc.tcl]
}
