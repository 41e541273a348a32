# Scale a layout picture down to its published height; run by klayout -zz with -rd
import pya

full = pya.QImage(source)
full.scaledToHeight(int(height), pya.Qt.SmoothTransformation).save(target)
