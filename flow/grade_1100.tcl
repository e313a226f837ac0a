# closure settings of the 1.1 GHz grade

# repairs after routing
# The array repair left 12 pins over the slew limit at 909 ps (trial T9a),
# on nets that its setup repair had rebuffered.
set routed_electrical_repair 1
