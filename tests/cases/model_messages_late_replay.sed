# ------------------------------------------------------------------------------
# model_messages_late_replay.sed    Next first beat overtakes the replay
# ------------------------------------------------------------------------------
s/^  HEAD_BEFORE_REPLAY : false;/  HEAD_BEFORE_REPLAY : true;/
