# =============================================================================
# views_corner.tcl : DIVOT-CXS timing model and parasitics of one corner
# =============================================================================

set ::clock_tree_built 1
source flow/common.tcl

set top    $::env(DESIGN_TOP)
set corner $::env(VIEWS_CORNER)
set views  $::env(VIEWS_DIR)
file mkdir $views/reports

# ---------------------------------------------------------------- design and parasitics
# Only this corner's libraries are loaded. With a second corner in the
# session, the fast model takes the slow corner's clock-to-output.
read_libraries
read_db $::env(VIEWS_DB)

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${top}_$corner.spef
read_spef  $views/${top}_$corner.spef
read_constraints

# ---------------------------------------------------------------- ports behind a memory
# A port whose paths start or end at a memory pin times against the
# memories' typical views at every corner
set signal_ports [lmap port [get_ports *] {
    expr {[get_property $port direction] in {input output} ? $port : [continue]}
}]
set memories [list $desc_master $wait_master $regfile_master]
set memory_ports {}
foreach port $signal_ports {
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
        if {[get_property $cell ref_name] in $memories} {
            lappend memory_ports [get_full_name $port]
            break
        }
    }
}
set memory_ports [lsort -dictionary $memory_ports]

# ---------------------------------------------------------------- timing model
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib.new

set listed [expr {[llength $memory_ports] ? [join $memory_ports " "] : "none"}]
set header [join [list \
    "/*" \
    " * $top at corner $corner in mode func, from the routed database with" \
    " * extracted parasitics and without input driving cells." \
    " *" \
    " * Setup and hold arcs hold the on-chip variation derates of the sign-off" \
    " * constraints. Clock-to-output and combinational arcs are nominal, so the" \
    " * top derates them as its own cells (0.95 early, 1.05 late). Exceptions" \
    " * with -to are left out, and the top sets them again, such as the setup" \
    " * false path from ring_rst_n to ring_out." \
    " *" \
    " * The SRAM macros have typical views only, which serve every corner, so" \
    " * every figure of an arc whose path starts or ends at a memory is an" \
    " * estimate. Ports with such arcs: $listed." \
    " */"] "\n"]
set model [open $views/${top}_$corner.lib.new]
set text [read $model]
close $model
set model [open $views/${top}_$corner.lib w]
puts $model $header
puts -nonewline $model $text
close $model
file delete $views/${top}_$corner.lib.new

# ---------------------------------------------------------------- flat port timing
# Port slacks of the block under the constraints of the model, then with the
# input drivers of the sign-off environment added back, and the arrival of
# each clock at the register that the port budgets count from
set references {}
foreach clock {clk ring_clk} {
    set reference [lindex [at_mean_arrival $clock] 3]
    with_output_to_variable arrivals { report_arrival -digits 3 $reference }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrivals -> early late]} {
        error "views: no arrival of $clock at [get_full_name $reference]"
    }
    lappend references [format "clock %-10s %-60s %9.3f %9.3f" $clock [get_full_name $reference] $early $late]
}

set names [lsort -dictionary [lmap port $signal_ports { get_full_name $port }]]
set slacks {}
foreach name $names {
    dict set slacks $name [list [get_property [get_ports $name] slack_max] [get_property [get_ports $name] slack_min]]
}
read_sdc constraints/environment.sdc
foreach name $names {
    dict lappend slacks $name [get_property [get_ports $name] slack_max] [get_property [get_ports $name] slack_min]
}

set table [open $views/reports/ports_$corner.rpt w]
puts $table [join $references "\n"]
foreach name $names {
    puts $table [format "port  %-24s %-6s %12s %12s %12s %12s %d" $name [get_property [get_ports $name] direction] \
        {*}[dict get $slacks $name] [expr {$name in $memory_ports}]]
}
close $table
puts "views: $corner model, parasitics and port table written, ports with memory paths: $listed"
