# ------------------------------------------------------------------------------
# model_pipeline_accept_in_capture.sed    Accept compared with outstanding entries only
# ------------------------------------------------------------------------------
s/^  RELEASE_CAPTURING : true;/  RELEASE_CAPTURING : false;/
