# ------------------------------------------------------------------------------
# __init__.py    Reference model package
# ------------------------------------------------------------------------------

from .reference import Tracer, run_scenario

__all__ = ["Tracer", "run_scenario"]
