# ------------------------------------------------------------------------------
# model_messages_silent_retry.sed    Retry controller reports only the first error
# ------------------------------------------------------------------------------
s/^  REPORT_EVERY_ERROR : true;/  REPORT_EVERY_ERROR : false;/
