# Hand-off constraints of one mode

# Read the slow corner's libraries and the final layout as the sign-off run read them. Its copies of the clock
# gate libraries drop the arcs' conditions, so that the registers behind a gate whose test enable is held at 1 keep
# their clock, and without them shift mode's budgets counted from another register.
foreach lib $env(HANDOFF_LIBS) {
    set copy $env(HANDOFF_LIBERTY)$lib
    read_liberty [expr {[file exists $copy] ? $copy : $lib}]
}
read_db $env(HANDOFF_DB)

# Read the sign-off run's parasitics before the constraints, because the port budgets count from the register
# nearest the mean clock arrival, which the constraints choose as they are read
read_spef $env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $env(HANDOFF_SDC)

# Write them back as plain SDC
write_sdc -no_timestamp $env(HANDOFF_OUT)
puts "constraints: $env(HANDOFF_OUT)"
