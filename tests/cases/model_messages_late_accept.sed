# ------------------------------------------------------------------------------
# model_messages_late_accept.sed    Accept after the replay, slower read-out
# ------------------------------------------------------------------------------
s/^  ACCEPT_WITH_REPLAY : true;/  ACCEPT_WITH_REPLAY : false;/
s/^  READ_LAG           : 2;/  READ_LAG           : 3;/
