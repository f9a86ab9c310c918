# ============================================================================
# rc_correlate.tcl: global-route parasitics against extraction
# ============================================================================

source [file dirname [info script]]/rc_load.tcl

set total_tolerance 0.05
set long_net_um     200.0
set long_tolerance  0.15
set long_share_min  0.90

source $::env(RC_FILE)
estimate_parasitics -global_routing -spef_file $out_dir/estimate.spef

# ----------------------------------------------------------------------------
# Net capacitance from a SPEF
# ----------------------------------------------------------------------------

# Total capacitance of every net in pF, with names unescaped
proc read_net_caps {path} {
    set units {PF 1.0 FF 1e-3 NF 1e3}
    set caps [dict create]
    set names [dict create]
    set scale 1.0
    set in_map 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string index $line 0] ne "*"} {
            continue
        }
        if {[regexp {^\*D_NET (\S+) (\S+)} $line - name value]} {
            if {[dict exists $names $name]} {
                set name [dict get $names $name]
            }
            dict set caps [string map {\\ {}} $name] [expr {$value * $scale}]
            set in_map 0
        } elseif {$in_map && [regexp {^(\*\d+) (\S+)$} $line - key name]} {
            dict set names $key $name
        } elseif {[regexp {^\*C_UNIT (\S+) (\S+)} $line - number unit]} {
            set scale [expr {$number * [dict get $units [string toupper $unit]]}]
        } elseif {[string match "\*NAME_MAP*" $line]} {
            set in_map 1
        }
    }
    close $file
    return $caps
}

set estimated [read_net_caps $out_dir/estimate.spef]
set extracted [read_net_caps $::env(EXTRACTED)]

set lengths [dict create]
set file [open $::env(LENGTHS)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line "\t"] name kind length
    dict set lengths [string map {\\ {}} $name] $length
}
close $file

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set estimated_total 0.0
set extracted_total 0.0
set common 0
set long 0
set long_within 0
set misses {}
dict for {name value} $extracted {
    if {![dict exists $estimated $name] || ![dict exists $lengths $name] || $value <= 0.0} {
        continue
    }
    incr common
    set estimate [dict get $estimated $name]
    set estimated_total [expr {$estimated_total + $estimate}]
    set extracted_total [expr {$extracted_total + $value}]
    set length [dict get $lengths $name]
    if {$length > $long_net_um} {
        incr long
        set error [expr {($estimate - $value) / $value}]
        if {abs($error) <= $long_tolerance} {
            incr long_within
        } else {
            lappend misses [list $name $length $value $estimate $error]
        }
    }
}
if {!$common} {
    puts "rc_correlate FAIL: no net is common to the estimate and the extraction"
    exit 1
}
set total_error [expr {$estimated_total / $extracted_total - 1.0}]
set long_share [expr {$long ? double($long_within) / $long : 0.0}]

set report [open $out_dir/correlation.rpt w]
set lines [list \
    "estimate  $::env(GRT_DB) with $::env(RC_FILE)" \
    "extracted $::env(EXTRACTED)" \
    [format "nets compared                  %8d" $common] \
    [format "estimated capacitance          %10.3f pF" $estimated_total] \
    [format "extracted capacitance          %10.3f pF" $extracted_total] \
    [format "total error                    %+9.2f %%  (target within %.0f %%)" [expr {100 * $total_error}] \
         [expr {100 * $total_tolerance}]] \
    [format "nets over %.0f um               %8d" $long_net_um $long] \
    [format "of them within %.0f %%            %8.1f %%  (target at least %.0f %%)" [expr {100 * $long_tolerance}] \
         [expr {100 * $long_share}] [expr {100 * $long_share_min}]]]
puts [join $lines "\n"]
puts $report [join $lines "\n"]
puts $report ""
puts $report [format "%-60s %10s %12s %12s %8s" net length_um extracted_pf estimated_pf error]
foreach miss [lrange [lsort -real -decreasing -index 1 $misses] 0 49] {
    lassign $miss name length value estimate error
    puts $report [format "%-60s %10.1f %12.5f %12.5f %+7.1f%%" $name $length $value $estimate [expr {100 * $error}]]
}
close $report

if {abs($total_error) > $total_tolerance || $long_share < $long_share_min} {
    puts "rc_correlate FAIL: the global route's estimate misses extraction"
    exit 1
}
puts "rc_correlate PASS"
