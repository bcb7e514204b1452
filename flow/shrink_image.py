# Scale a picture of the flow's reports down for a run record: klayout -zz -r flow/shrink_image.py -rd src=A -rd dst=B
# -rd width=W (pixels)
import pya

image = pya.QImage(src)
if image.isNull():
    raise SystemExit(f"cannot read {src}")
small = image.scaledToWidth(int(width), pya.Qt.SmoothTransformation).convertToFormat(pya.QImage.Format_Indexed8)
if not small.save(dst, "PNG"):
    raise SystemExit(f"cannot write {dst}")
print(f"{src} {image.width()}x{image.height()} -> {dst} {small.width()}x{small.height()}")
