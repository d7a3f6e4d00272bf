import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from changes_picture import Picture

# cryptoeng has no memory, so its picture has no labels, as on its placement picture.
Picture(sys.argv).save()
