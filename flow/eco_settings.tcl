# ECO round
# Hold below this slack on extracted wires starts a round, and rounds repeat
# until every end meets it, setup and the limits, or the round limit is
# reached.
set eco_hold_floor 5
set eco_round_limit 4
