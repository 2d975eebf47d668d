# Huntsman-WFR clock tree

error "cts stage: not implemented yet"
