# ------------------------------------------------------------------------------
# model_messages_late_accept.sed    Accept reported after the replay
# ------------------------------------------------------------------------------
s/^  ACCEPT_WITH_REPLAY : true;/  ACCEPT_WITH_REPLAY : false;/
