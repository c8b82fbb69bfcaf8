# Settings under test: one layer too many for a slice
export MAX_ROUTING_LAYER = M7
