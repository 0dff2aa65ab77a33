# ------------------------------------------------------------------------------
# model_messages_exact_release.sed    Release on an exact accept match only
# ------------------------------------------------------------------------------
s/^  SERIAL_RELEASE     : true;/  SERIAL_RELEASE     : false;/
