# Extraction options of the layout tool for a level that the router left with violations

# Keep the extraction of shorted or open nets, so that the ECO rounds after it and the final gate still
# time the level and report its violations, in place of stopping
set extract_fault_options {-allow_connection_faults}
