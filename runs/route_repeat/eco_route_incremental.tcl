set clear {}

    source flow/platform.tcl
    read_db $build_dir/eco_placed.odb
    set_thread_count $threads
    set block [ord::get_db_block]
    set cleared 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      if {$clear eq "all" || [$net getName] in $clear} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "eco: route attempt clears the wires of $cleared nets"
    set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock M5-$clock_max_layer
    if {[catch {detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1} message]} {
      puts "eco: route attempt failed: $message"
      exit 1
    }
    set violations [drt::detailed_route_num_drvs]
    puts "eco: route attempt left $violations violations"
    if {$violations != 0} {
      exit 1
    }
    write_db $build_dir/eco.odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco.spef
    puts "eco: route attempt clean"
  
