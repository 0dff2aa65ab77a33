# ------------------------------------------------------------------------------
# model_pipeline_limit_in_pause.sed    First-read limit also counts held cycles
# ------------------------------------------------------------------------------
s/^  LIMIT_IN_PAUSE    : false;/  LIMIT_IN_PAUSE    : true;/
