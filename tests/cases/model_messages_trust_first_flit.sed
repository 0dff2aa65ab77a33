# ------------------------------------------------------------------------------
# model_messages_trust_first_flit.sed    Replay equal to expected ignored before step
# ------------------------------------------------------------------------------
s/^  CONFIRM_IN_STEP    : true;/  CONFIRM_IN_STEP    : false;/
