# =============================================================================
# conftest.py
# Puts the model folder on the import path
# =============================================================================

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
