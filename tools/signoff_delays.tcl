# Delays of the hand-off sessions as sign-off reads them

# By default the layout tool times the inputs of a gate that are tied to one net as switching at
# once, which OpenSTA does not. Timed one input at a time, the views agree with sign-off.
set_joint_inputs 0
