#pragma once

#include <functional>
#include <string>
#include <vector>

#include "core/model.h"
#include "vias/vias.h"

namespace lihir::vias {

// TEXT

std::string microns(const Technology& tech, Coord value);  // three decimals
std::string rectText(const Technology& tech, const Rect& r);

// GEOMETRY

inline Coord gapX(const Rect& a, const Rect& b) { return std::max<Coord>({0, b.xlo - a.xhi, a.xlo - b.xhi}); }
inline Coord gapY(const Rect& a, const Rect& b) { return std::max<Coord>({0, b.ylo - a.yhi, a.ylo - b.yhi}); }

// Euclidean edge-to-edge distance below the limit, exact in database units
inline bool closerThan(const Rect& a, const Rect& b, Coord limit) {
  Coord dx = gapX(a, b), dy = gapY(a, b);
  return dx * dx + dy * dy < limit * limit;
}

double edgeDistance(const Rect& a, const Rect& b);

// Length over which two separated rectangles face each other, 0 when they only meet diagonally
Coord facingLength(const Rect& a, const Rect& b);

inline Coord rectWidth(const Rect& r) { return std::min(r.width(), r.height()); }

// The box that spans the space between two separated rectangles
Rect gapBetween(const Rect& a, const Rect& b);

Rect placeViaRect(const Rect& local, Point at, Orient orient);

bool coveredBy(const Rect& target, const std::vector<Rect>& cover);
double unionArea(const std::vector<Rect>& rects);  // square database units

// Parts of a rectangle that no cover rectangle reaches
std::vector<Rect> uncovered(const Rect& target, const std::vector<Rect>& cover);

// NET METAL

// A shape of the via as it is drawn now, which the swap replaces
bool isOldShape(const ViaSite& site, const ShapeRef& shape);

// True when the net's metal on the layer, with the given new metal and without the old pads of the given sites,
// covers the box. An empty box is a meeting at a corner only and is never filled. Cell pins count only when asked.
bool filledByNet(const ShapeIndex& index, const std::vector<const ViaSite*>& sites, const std::vector<FillShape>& metal,
                 int layer, const Rect& box, bool withPins = true);

// METAL RULES

Coord requiredSpacing(const Layer& layer, const Rect& a, const Rect& b);

// Overhang still missing in the better of the two orientations, 0 when the enclosure holds. The smaller overhang
// must also hold in every direction: the cut grown by it on every side lies in the metal.
Coord enclosureShortfall(const Rect& cut, const Enclosure& rule, const std::vector<Rect>& metal);

// Maximal rectangles of a union of rectangles, clipped to a window
std::vector<Rect> maximalRectangles(const std::vector<Rect>& rects, const Rect& window);

// Looks for metal near the added shapes that the router's checker or the kit's width rule would flag: a part of the
// added metal that no maximal rectangle of at least the minimum width covers, or two such rectangles that join over
// a box whose diagonal is under the minimum width. Returns false and the box when one is found.
bool joinsHold(const std::vector<Rect>& metal, const std::vector<Rect>& added, Coord minWidth, Rect* where);

// TILES OF THE ROUTER'S CHECKER

// The router's checker works in tiles of 7 x 7 gcells. A tile loads every wire and via whose box meets the tile grown
// by a safety distance, 2000 database units or the largest spacing of a non-default rule, and it loads a via whole.
// A via that reaches into a grown tile can therefore come without the wire under it, and a space of its net that only
// that wire fills is then flagged as a spacing violation.
struct CheckerTiles {
  std::vector<Coord> xs, ys;  // tile edges in order, the die edges included
  Coord grow = 0;
  bool known() const { return xs.size() > 1 && ys.size() > 1; }

  template <typename Visit>
  void around(const Rect& area, Visit visit) const {
    if (!known()) return;
    for (size_t i = 0; i + 1 < xs.size(); ++i)
      for (size_t j = 0; j + 1 < ys.size(); ++j) {
        Rect grown = Rect{xs[i], ys[j], xs[i + 1], ys[j + 1]}.bloated(grow);
        if (grown.touches(area)) visit(grown);
      }
  }
};

// Tiles from the DEF's GCELLGRID and non-default rules; no tiles without a GCELLGRID
CheckerTiles checkerTiles(const Design& design);

// A shape of the net with the box that the checker loads it by: a via's every shape, or the shape itself
struct LoadedShape {
  Rect rect;
  Rect extent;
};

// Box of the object that holds a shape, as the checker loads it
Rect loadedExtent(const Technology& tech, const Design& design, const ShapeRef& shape);

// True when the net's metal fills the space between two of its shapes in every grown tile that loads both, and
// returns the first tile that does not
bool filledInEveryTile(const CheckerTiles& tiles, const Rect& space, const Rect& sideA, const Rect& sideB,
                       const std::vector<LoadedShape>& fillers, Rect* failed);

// The net's metal on the layer near the space as the checker loads it: the metal of the given variants, each loaded
// by its own box, and the net's shapes less the old pads of the given sites. The variants go with the sites in order.
std::vector<LoadedShape> netFillers(const Technology& tech, const Design& design, const ShapeIndex& index,
                                    const std::vector<const ViaSite*>& sites,
                                    const std::vector<const Variant*>& variants, int layer, const Rect& space,
                                    bool withPins);

// CUT RULES

// Magic's LVS extraction reads each cut grown by 5 nm and closes gaps of up to 210 nm between them, so two cuts that
// face each other across exactly the cut spacing become one contact and short their nets, although the LEF's spacing
// passes them. Cuts of different nets therefore keep more than the spacing where they face.
inline bool cutsMerge(const Rect& a, const Rect& b, Coord spacing) {
  if (gapX(a, b) > 0 && gapY(a, b) > 0) return false;
  return std::max(gapX(a, b), gapY(a, b)) <= spacing;
}

// The cuts of one cut layer, existing and planned, for the adjacent-cuts count
class CutSet {
 public:
  void init(const Rect& extent, Coord binSize);
  int add(const Rect& cut);
  void remove(int id);
  const Rect& rect(int id) const { return rects_[size_t(id)]; }
  bool alive(int id) const { return alive_[size_t(id)]; }

  template <typename Visit>
  void near(const Rect& area, Visit visit) const {
    if (columns_ == 0) return;
    int c0 = std::clamp(int((area.xlo - extent_.xlo) / binSize_), 0, columns_ - 1);
    int c1 = std::clamp(int((area.xhi - extent_.xlo) / binSize_), 0, columns_ - 1);
    int r0 = std::clamp(int((area.ylo - extent_.ylo) / binSize_), 0, rows_ - 1);
    int r1 = std::clamp(int((area.yhi - extent_.ylo) / binSize_), 0, rows_ - 1);
    for (int r = r0; r <= r1; ++r)
      for (int c = c0; c <= c1; ++c)
        for (int id : bins_[size_t(r) * size_t(columns_) + size_t(c)])
          if (alive_[size_t(id)]) visit(id);
  }

 private:
  size_t binOf(const Rect& cut) const;
  Rect extent_;
  Coord binSize_ = 2000;
  int columns_ = 0, rows_ = 0;
  std::vector<std::vector<int>> bins_;
  std::vector<Rect> rects_;
  std::vector<char> alive_;
};

// Takes a cut out of the set by its rectangle, returns false when the set does not hold it
bool removeCut(CutSet& cuts, const Rect& cut);

// Checks the adjacent-cuts rule on every cut near the given ones, which must already be in the set. Returns false
// and the offending cut when a cut has the rule's count of neighbours within reach and one of them is too close.
bool adjacentCutsHold(const CutSet& cuts, const AdjacentCutsRule& rule, const std::vector<int>& changed,
                      Rect* offender);

// DEF-DEFINED VIAS

// Double cuts drawn for one site. The second cut goes where the net's own metal encloses it, or at the cut pitch, and
// each layer gets only the metal that its enclosure and the join to the first cut need. Every variant is judged by
// the callback, and the legal ones come back, least new metal first, or else the first refused one.
std::vector<Variant> definedVariants(const Technology& tech, const ShapeIndex& index, const ViaSite& site,
                                     const Settings& settings,
                                     const std::function<std::string(const Variant&)>& judge);

// Name of a defined via, from its cut layer and a hash of its shapes
std::string definedViaName(const Technology& tech, const ViaDef& via);

// Text of a DEF VIAS statement for a defined via
std::string definedViaStatement(const Technology& tech, const ViaDef& via);

}  // namespace lihir::vias
