# ------------------------------------------------------------------------------
# model_pipeline_short_margin.sed    Pause allowed down to one free entry
# ------------------------------------------------------------------------------
s/^  RESUME_FREE       : 3;/  RESUME_FREE       : 1;/
