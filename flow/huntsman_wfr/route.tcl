# Huntsman-WFR routing

error "route stage: not implemented yet"
