# Huntsman-WFR ECO on the routed database

error "eco stage: not implemented yet"
