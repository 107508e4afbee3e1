import sys
from pathlib import Path

# the model package sits at the repository root
sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
