1i\
current_design route_lookup
