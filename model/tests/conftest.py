# ===========================================================================
# conftest.py : import paths for the model tests
# ===========================================================================

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))
