#include "check.h"
#include "core/model.h"
#include "vias/rules.h"

using namespace lihir;

int main() {
  Enclosure via1{10, 50};
  Rect pad{-105, -145, 105, 145};

  // PLAIN PAD
  CHECK(vias::enclosureShortfall({-95, -95, 95, 95}, via1, {pad}) == 0, "a centred cut in the standard pad holds");

  // ONE SIDE SHORT
  // Moved up 8, the cut keeps 42 above it against the 50 asked. Turned the other way, the rule would ask 50 of the
  // 10 left and right, so the better orientation is short by 8 at the top.
  CHECK_NEAR(vias::enclosureShortfall({-95, -87, 95, 103}, via1, {pad}), 8, 0, "a cut 8 above centre is short by 8");

  // NOTCH OF A CELL PIN
  // The pin's narrow strip starts at x 9665, and its wide part ends at y 1360. A cut 5 left of the pad's centre,
  // with its top 5 below the wide part's end, still has every side covered, but the cut grown by 10 reaches the
  // concave corner at (9665, 1360), 5 and 5 from its own corner.
  std::vector<Rect> pin{{9640, 2780, 9905, 3075}, {9665, 620, 9905, 3075}, {9475, 620, 9905, 1360}};
  pin.push_back(pad.shifted(9770, 1260));
  Coord notch = vias::enclosureShortfall({9670, 1165, 9860, 1355}, via1, pin);
  CHECK(notch > 0 && notch <= 10, "a cut corner 5 and 5 from the pin's notch is short (" + check::text(notch) + ")");

  // Back under the pad's centre, the grown cut's left edge lies on the strip's edge.
  CHECK(vias::enclosureShortfall({9675, 1165, 9865, 1355}, via1, pin) == 0, "the same cut 10 right of the notch holds");
  CHECK(vias::enclosureShortfall({9670, 1160, 9860, 1350}, via1, pin) == 0, "the same cut 10 below the notch holds");
  return check::finish();
}
