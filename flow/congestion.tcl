# Global routing alone on the clock-tree database, to judge a floorplan or placement setting by its congestion
#
# Routes the database of the clock-tree stage globally at the layer adjustments given (GRT_ADJUSTMENTS, or the
# routing stage's own), writes the congestion report and keeps nothing else.

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set reports $::env(BUILD_DIR)
file mkdir $reports

set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
if {[info exists ::env(GRT_ADJUSTMENTS)] && $::env(GRT_ADJUSTMENTS) ne ""} {
    set layer_adjustments $::env(GRT_ADJUSTMENTS)
}
dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
puts "congestion: global routing layer adjustments $layer_adjustments"
set congestion_file [file join $reports congestion.rpt]
file delete -force $congestion_file
global_route -allow_congestion -verbose -congestion_report_file $congestion_file
if {![file exists $congestion_file]} {
    set channel [open $congestion_file w]
    close $channel
}
puts "congestion: report in $congestion_file"
