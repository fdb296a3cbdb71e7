# clock branches
# The new branches' nets keep the default rule. Under the trunk rule each
# takes three M6 or M7 tracks, and in the egress, where the global route
# margin is thin, that put M6 edges over capacity.
set branch_rule ""

# seed places
set seed_passes 30
set pulling_net_limit 100

# routing
# Edges that the ECO's global route leaves over the adjusted capacity eat
# into the router's reserve on the released wires. A few of them are left
# to the detailed router, which must end clean, and more stop the stage.
set overflow_limit 50
