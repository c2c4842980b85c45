# Routed repair of the place and route tool

# Repair hold and setup on extracted wires at both corners, routing the changed nets again, with the same hold
# margin as the repairs before routing
repair_routed_timing -hold_margin $::hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
