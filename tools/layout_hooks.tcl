# estimates foretell the extraction from the platform's rules, in place of the
# layer values alone, which put the clock trees half as late again as extracted
set_extraction_rules_file -flow $platform/rcx_patterns.rules

# hold repair on routed wires: the layout tool extracts, repairs, routes and
# extracts again, and takes back a round that gains nothing. Limits keep the
# margins of the global-route repair, since its extraction is nominal and
# sign-off reads the slow corner with 12% more wire capacitance.
proc routed_hold_repair {margin} {
  repair_routed_timing -rounds 2 -hold_margin $margin -design_args {-slew_margin 15 -cap_margin 35} \
    -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -route_args {-bottom_routing_layer Metal1 -top_routing_layer Metal5}
}
