# Pictures for the run record: the global route's congestion map, the routed layout and the clock tree

set view [expr {[info exists env(VIEW)] ? $env(VIEW) : "layout"}]
switch $view {
  congestion {
    # The heat map is filled by a global route in this session, with the stage's settings.
    read_db build/flow/global_route.odb
    set_thread_count 2
    set_routing_layers -signal M2-M7 -clock M5-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    set_global_routing_layer_adjustment M2 0.5
    set_global_routing_layer_adjustment M3 0.4
    global_route -allow_congestion
    set image build/flow/reports/congestion.png
    set setup {
      gui::set_display_controls "Nets/*" visible false
      gui::set_display_controls "Instances/*" visible false
      gui::set_display_controls "Heat Maps/Routing Congestion" visible true
      gui::set_heatmap Routing ShowLegend 1
    }
  }
  layout {
    read_db build/flow/final.odb
    set image build/flow/reports/layout.png
    set setup {
      gui::set_display_controls "Nets/Power" visible false
      gui::set_display_controls "Nets/Ground" visible false
      gui::set_display_controls "Instances/Physical/*" visible false
    }
  }
  clock {
    # Layout with the clock nets alone, and the clock-tree viewer's latency picture at SS.
    source flow/kit.tcl
    read_db [expr {[info exists env(DATABASE)] ? $env(DATABASE) : "build/flow/final.odb"}]
    read_slow_corner
    set_estimate_rc
    set ::clock_tree_built 1
    read_constraints constraints/func_aged.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set image build/flow/reports/clock_layout.png
    set setup {
      gui::set_display_controls "Nets/*" visible false
      gui::set_display_controls "Nets/Clock" visible true
      gui::set_display_controls "Instances/StdCells/*" visible false
      gui::set_display_controls "Instances/StdCells/Clock tree/*" visible true
      save_clocktree_image -width 900 -height 500 -clock clk build/flow/reports/clock_tree.png
    }
  }
  default {
    error "unknown view $view"
  }
}

# The picture is drawn by the GUI, which needs a display (xvfb-run on a server).
file delete $image
gui::show "gui::fit; $setup; save_image -width 700 $image" false
if {![file exists $image]} {
  error "no picture written to $image"
}
puts "wrote $image"
