# ============================================================================
# limits_bad.tcl: the final stage's limit check must stop on a violation
# ============================================================================

# The case is the final report of run T24, one pin over its slew limit.
source flow/limits_check.tcl
set over [limits_over tests/cases/limits_bad.txt]
if {$over ne {{max_slew 1}}} {
    puts "limits-check-bad: the check read '$over' from a report with one slew violation"
    exit 1
}
puts "limits-check-bad: the check stops on the bad case as it must ($over)"
