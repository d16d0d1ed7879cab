# ============================================================================
# check_handoff_sdc.tcl : one hand-off SDC read into a fresh timer
# ============================================================================

set platform_dir $::env(PLATFORM_DIR)
set process      [dict get {slow SS typical TT fast FF} $::env(CHECK_CORNER)]

# ----------------------------------------------------------------------------
# Kit libraries
# ----------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${release}.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The wrapper accepts no message at all after this line
puts "hand-off views"

foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "read_sdc failed: $message"
  exit 1
}
puts "clocks [llength [all_clocks]]"

# The constraints as this session holds them, for the wrapper to compare
# with the file
write_sdc -no_timestamp -digits 4 $::env(CHECK_READBACK)
