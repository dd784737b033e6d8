# Pictures for an ECO's run record: the routed layout, and the cells that the ECO added
# ECO names the ECO (eco1, release 1.3's, by default).

set eco [expr {[info exists env(ECO)] ? $env(ECO) : "eco1"}]
set view [expr {[info exists env(VIEW)] ? $env(VIEW) : "layout"}]
read_db build/$eco/flow/final.odb
switch $view {
  layout {
    set image build/$eco/flow/reports/layout.png
    set setup {
      gui::set_display_controls "Nets/Power" visible false
      gui::set_display_controls "Nets/Ground" visible false
      gui::set_display_controls "Instances/Physical/*" visible false
    }
  }
  cells {
    # New cells in the first highlight colour, release 1.3's eight new registers in the second
    set image build/$eco/flow/reports/eco_cells.png
    set setup {
      gui::set_display_controls "Nets/*" visible false
      gui::set_display_controls "Instances/Physical/*" visible false
      select -type Inst -name *${eco}_* -highlight 0
      select -type Inst -name *round_q* -highlight 1
      gui::clear_selections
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
