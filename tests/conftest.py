# -----------------------------------------------------------------------------
# conftest.py
# Import path for the reference model
# -----------------------------------------------------------------------------

import pathlib
import sys

REPOSITORY = pathlib.Path(__file__).resolve().parents[1]
if str(REPOSITORY) not in sys.path:
    sys.path.insert(0, str(REPOSITORY))
