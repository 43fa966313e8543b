# Hook of the hand-off model step (flow/views.tcl, VIEW_STEP model), sourced in laypnr
# after the design, its parasitics and the model constraints are read, before the model
# is written.
#
# laypnr's timer counts the inputs of one gate that carry one signal as switching
# together (set_joint_inputs 1, its default), and adds a stage delay for it. The
# sign-off's timer reads each input's arc on its own. On the ingress's header decode,
# where one inverter drives two inputs of an AO32 gate, this put 6.5 to 6.8 ps on that
# stage, and the models asked up to 7.0 ps more setup and 15.4 ps more hold than the
# flat paths at 14 input ports (r13 layout). The model is written as the sign-off times
# the block, so the parent's timing of it agrees with the sign-off's flat timing.
set_joint_inputs 0
puts "model timing: inputs of a gate are timed one by one, as the sign-off times them"
