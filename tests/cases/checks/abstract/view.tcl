set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set code [dict get {slow SS fast FF} $corner]
foreach library {INVBUF_LVT_%s_nldm_220122.lib.gz SEQ_LVT_%s_nldm_220123.lib SIMPLE_LVT_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $library $code]
}
read_db $out/dmsr_tile.odb
read_spef $out/dmsr_tile.spef
read_sdc [file dirname [info script]]/tile.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name dmsr_tile_$corner $out/dmsr_tile_$corner.lib
puts "view $out/dmsr_tile_$corner.lib written"
