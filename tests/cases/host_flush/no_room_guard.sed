# Receiver that offers room on any occupancy and holds only once it has
# answered a new phase. Taking open_synced out alone is not enough, as the
# host side then still holds on the core reset's phase by the fourth edge.
s/assign host_hold = host_reset | host_wants | (^answer_phase) | (phase_synced != answer_phase);/assign host_hold = host_reset | host_wants | (^answer_phase);/
s/ready_register <= open_synced & (occupancy <= READY_LIMIT);/ready_register <= 1'b1 \& (occupancy <= READY_LIMIT);/
