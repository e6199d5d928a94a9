#include "vias/rules.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <sstream>

namespace lihir::vias {

std::string microns(const Technology& tech, Coord value) {
  char text[32];
  std::snprintf(text, sizeof text, "%.3f", tech.toMicrons(value));
  return text;
}

std::string rectText(const Technology& tech, const Rect& r) {
  return microns(tech, r.xlo) + "," + microns(tech, r.ylo) + "," + microns(tech, r.xhi) + "," + microns(tech, r.yhi);
}

double edgeDistance(const Rect& a, const Rect& b) {
  double dx = double(gapX(a, b)), dy = double(gapY(a, b));
  return std::sqrt(dx * dx + dy * dy);
}

Coord facingLength(const Rect& a, const Rect& b) {
  Coord dx = gapX(a, b), dy = gapY(a, b);
  if (dx > 0 && dy == 0) return std::max<Coord>(0, std::min(a.yhi, b.yhi) - std::max(a.ylo, b.ylo));
  if (dy > 0 && dx == 0) return std::max<Coord>(0, std::min(a.xhi, b.xhi) - std::max(a.xlo, b.xlo));
  if (dx == 0 && dy == 0)
    return std::max(std::min(a.yhi, b.yhi) - std::max(a.ylo, b.ylo), std::min(a.xhi, b.xhi) - std::max(a.xlo, b.xlo));
  return 0;
}

Rect gapBetween(const Rect& a, const Rect& b) {
  auto span = [](Coord aLo, Coord aHi, Coord bLo, Coord bHi) -> std::pair<Coord, Coord> {
    if (aHi <= bLo) return {aHi, bLo};
    if (bHi <= aLo) return {bHi, aLo};
    return {std::max(aLo, bLo), std::min(aHi, bHi)};
  };
  auto [xlo, xhi] = span(a.xlo, a.xhi, b.xlo, b.xhi);
  auto [ylo, yhi] = span(a.ylo, a.yhi, b.ylo, b.yhi);
  return {xlo, ylo, xhi, yhi};
}

// A via turns about its origin, which is the database's own transform with an empty master
Rect placeViaRect(const Rect& local, Point at, Orient orient) { return transform(local, 0, 0, at, orient); }

// RECTANGLE SETS

namespace {

struct Grid {
  std::vector<Coord> xs, ys;
  std::vector<char> covered;  // [row * (xs.size() - 1) + column]
  size_t columns() const { return xs.size() - 1; }
};

Grid coverGrid(const Rect& target, const std::vector<Rect>& cover) {
  Grid grid;
  grid.xs = {target.xlo, target.xhi};
  grid.ys = {target.ylo, target.yhi};
  for (const Rect& r : cover) {
    if (!r.overlaps(target)) continue;
    if (r.xlo > target.xlo) grid.xs.push_back(r.xlo);
    if (r.xhi < target.xhi) grid.xs.push_back(r.xhi);
    if (r.ylo > target.ylo) grid.ys.push_back(r.ylo);
    if (r.yhi < target.yhi) grid.ys.push_back(r.yhi);
  }
  for (auto* axis : {&grid.xs, &grid.ys}) {
    std::sort(axis->begin(), axis->end());
    axis->erase(std::unique(axis->begin(), axis->end()), axis->end());
  }
  size_t columns = grid.columns(), rows = grid.ys.size() - 1;
  grid.covered.assign(columns * rows, 0);
  for (const Rect& r : cover) {
    if (!r.overlaps(target)) continue;
    size_t c0 = size_t(std::lower_bound(grid.xs.begin(), grid.xs.end(), std::max(r.xlo, target.xlo)) - grid.xs.begin());
    size_t c1 = size_t(std::lower_bound(grid.xs.begin(), grid.xs.end(), std::min(r.xhi, target.xhi)) - grid.xs.begin());
    size_t r0 = size_t(std::lower_bound(grid.ys.begin(), grid.ys.end(), std::max(r.ylo, target.ylo)) - grid.ys.begin());
    size_t r1 = size_t(std::lower_bound(grid.ys.begin(), grid.ys.end(), std::min(r.yhi, target.yhi)) - grid.ys.begin());
    for (size_t row = r0; row < r1; ++row)
      for (size_t column = c0; column < c1; ++column) grid.covered[row * columns + column] = 1;
  }
  return grid;
}

}  // namespace

bool coveredBy(const Rect& target, const std::vector<Rect>& cover) {
  if (target.empty()) return true;
  Grid grid = coverGrid(target, cover);
  return std::all_of(grid.covered.begin(), grid.covered.end(), [](char c) { return c != 0; });
}

std::vector<Rect> uncovered(const Rect& target, const std::vector<Rect>& cover) {
  std::vector<Rect> parts;
  if (target.empty()) return parts;
  Grid grid = coverGrid(target, cover);
  size_t columns = grid.columns(), rows = grid.ys.size() - 1;

  // merge each row's open cells into runs, then stack equal runs
  for (size_t row = 0; row < rows; ++row) {
    size_t column = 0;
    while (column < columns) {
      if (grid.covered[row * columns + column]) {
        ++column;
        continue;
      }
      size_t end = column;
      while (end < columns && !grid.covered[row * columns + end]) ++end;
      Rect run{grid.xs[column], grid.ys[row], grid.xs[end], grid.ys[row + 1]};
      bool merged = false;
      for (Rect& part : parts)
        if (part.xlo == run.xlo && part.xhi == run.xhi && part.yhi == run.ylo) {
          part.yhi = run.yhi;
          merged = true;
          break;
        }
      if (!merged) parts.push_back(run);
      column = end;
    }
  }
  return parts;
}

double unionArea(const std::vector<Rect>& rects) {
  if (rects.empty()) return 0;
  Rect bounds = rects.front();
  for (const Rect& r : rects)
    bounds = {std::min(bounds.xlo, r.xlo), std::min(bounds.ylo, r.ylo), std::max(bounds.xhi, r.xhi),
              std::max(bounds.yhi, r.yhi)};
  double open = 0;
  for (const Rect& part : uncovered(bounds, rects)) open += part.area();
  return bounds.area() - open;
}

// NET METAL

bool isOldShape(const ViaSite& site, const ShapeRef& shape) {
  if (shape.kind != ShapeKind::Via || shape.net != site.net) return false;
  for (const FillShape& old : site.oldShapes)
    if (old.layer == shape.layer && old.rect == shape.rect) return true;
  return false;
}

bool filledByNet(const ShapeIndex& index, const std::vector<const ViaSite*>& sites, const std::vector<FillShape>& metal,
                 int layer, const Rect& box, bool withPins) {
  if (box.empty() || sites.empty()) return false;
  std::vector<Rect> cover;
  for (const FillShape& shape : metal)
    if (shape.layer == layer) cover.push_back(shape.rect);
  std::vector<int> ids;
  index.grid.query(layer, box, [&](int id) { ids.push_back(id); });
  std::sort(ids.begin(), ids.end());
  ids.erase(std::unique(ids.begin(), ids.end()), ids.end());
  for (int id : ids) {
    const ShapeRef& shape = index.shapes[size_t(id)];
    if (shape.net != sites.front()->net || shape.net < 0) continue;
    if (!withPins && (shape.kind == ShapeKind::Pin || shape.kind == ShapeKind::IoPin)) continue;
    bool old = false;
    for (const ViaSite* site : sites) old = old || isOldShape(*site, shape);
    if (!old) cover.push_back(shape.rect);
  }
  return coveredBy(box, cover);
}

// METAL RULES

Coord requiredSpacing(const Layer& layer, const Rect& a, const Rect& b) {
  const SpacingTable& table = layer.spacingTable;
  if (table.widths.empty() || table.parallelRunLengths.empty()) return layer.minSpacing;
  return std::max(layer.minSpacing, table.lookup(std::max(rectWidth(a), rectWidth(b)), facingLength(a, b)));
}

Coord enclosureShortfall(const Rect& cut, const Enclosure& rule, const std::vector<Rect>& metal) {
  Coord most = std::max(rule.overhang1, rule.overhang2);
  if (!coveredBy(cut, metal)) return most;

  // overhang of each side, measured up to the larger value of the rule
  auto overhang = [&](auto strip, auto edgeOf) {
    std::vector<Coord> steps{most};
    for (const Rect& r : metal) {
      Coord d = edgeOf(r);
      if (d > 0 && d < most) steps.push_back(d);
    }
    std::sort(steps.begin(), steps.end());
    Coord reached = 0;
    for (Coord d : steps) {
      if (!coveredBy(strip(d), metal)) break;
      reached = d;
    }
    return reached;
  };
  Coord left = overhang([&](Coord d) { return Rect{cut.xlo - d, cut.ylo, cut.xlo, cut.yhi}; },
                        [&](const Rect& r) { return cut.xlo - r.xlo; });
  Coord right = overhang([&](Coord d) { return Rect{cut.xhi, cut.ylo, cut.xhi + d, cut.yhi}; },
                         [&](const Rect& r) { return r.xhi - cut.xhi; });
  Coord bottom = overhang([&](Coord d) { return Rect{cut.xlo, cut.ylo - d, cut.xhi, cut.ylo}; },
                          [&](const Rect& r) { return cut.ylo - r.ylo; });
  Coord top = overhang([&](Coord d) { return Rect{cut.xlo, cut.yhi, cut.xhi, cut.yhi + d}; },
                       [&](const Rect& r) { return r.yhi - cut.yhi; });

  auto missing = [&](Coord alongX, Coord alongY) {
    return std::max({Coord(0), alongX - std::min(left, right), alongY - std::min(bottom, top)});
  };
  Coord shortfall = std::min(missing(rule.overhang1, rule.overhang2), missing(rule.overhang2, rule.overhang1));

  // The kit's deck measures the smaller overhang in every direction (euclidean), so a concave corner of the metal
  // beside a corner of the cut, where a pad meets a wider pin, may come closer than the four sides show. The cut grown
  // by the smaller overhang on every side must lie in the metal; the square corners ask slightly more than the
  // deck's round ones.
  Coord least = std::min(rule.overhang1, rule.overhang2);
  if (least > 0 && !coveredBy(cut.bloated(least), metal)) {
    Coord reached = 0;
    for (Coord d = 1; d < least && coveredBy(cut.bloated(d), metal); ++d) reached = d;
    shortfall = std::max(shortfall, least - reached);
  }
  return shortfall;
}

// CHECKER TILES

CheckerTiles checkerTiles(const Design& design) {
  constexpr int gcellsPerTile = 7;
  constexpr Coord safetyDistance = 2000;
  CheckerTiles tiles;
  tiles.grow = safetyDistance;
  bool haveX = false, haveY = false;
  Coord startX = 0, stepX = 0, startY = 0, stepY = 0;
  long countX = 0, countY = 0;
  for (const Statement& statement : design.statements) {
    std::istringstream words(statement.text);
    std::string word;
    if (statement.section == "NONDEFAULTRULES") {
      std::string previous;
      while (words >> word) {
        if (previous == "SPACING") tiles.grow = std::max<Coord>(tiles.grow, std::atoll(word.c_str()));
        previous = word;
      }
      continue;
    }
    if (!statement.section.empty() || !(words >> word) || word != "GCELLGRID") continue;
    std::string axis, doWord, stepWord;
    long long start = 0, count = 0, step = 0;
    if (!(words >> axis >> start >> doWord >> count >> stepWord >> step) || doWord != "DO" || stepWord != "STEP" ||
        step <= 0 || count <= 0)
      continue;
    if (axis == "X" && !haveX) {
      haveX = true;
      startX = start;
      countX = long(count);
      stepX = step;
    } else if (axis == "Y" && !haveY) {
      haveY = true;
      startY = start;
      countY = long(count);
      stepY = step;
    }
  }
  if (!haveX || !haveY) return {};

  // The last gcell reaches the die edge.
  auto edges = [&](Coord start, long count, Coord step, Coord low, Coord high) {
    std::vector<Coord> result{low};
    for (long k = gcellsPerTile; k < count; k += gcellsPerTile) {
      Coord edge = start + Coord(k) * step;
      if (edge > result.back() && edge < high) result.push_back(edge);
    }
    result.push_back(high);
    return result;
  };
  tiles.xs = edges(startX, countX, stepX, design.dieArea.xlo, design.dieArea.xhi);
  tiles.ys = edges(startY, countY, stepY, design.dieArea.ylo, design.dieArea.yhi);
  return tiles;
}

Rect loadedExtent(const Technology& tech, const Design& design, const ShapeRef& shape) {
  if (shape.kind != ShapeKind::Via || shape.net < 0) return shape.rect;
  Rect extent = shape.rect;
  for (const ViaInstance& instance : design.nets[size_t(shape.net)].vias) {
    if (instance.via < 0) continue;
    const ViaDef& def = tech.vias[size_t(instance.via)];
    bool holds = false;
    Rect box;
    bool first = true;
    for (const ViaShape& viaShape : def.shapes) {
      Rect rect = placeViaRect(viaShape.rect, instance.at, instance.orient);
      holds = holds || (viaShape.layer == shape.layer && rect == shape.rect);
      box = first ? rect
                  : Rect{std::min(box.xlo, rect.xlo), std::min(box.ylo, rect.ylo), std::max(box.xhi, rect.xhi),
                         std::max(box.yhi, rect.yhi)};
      first = false;
    }
    if (holds)
      extent = {std::min(extent.xlo, box.xlo), std::min(extent.ylo, box.ylo), std::max(extent.xhi, box.xhi),
                std::max(extent.yhi, box.yhi)};
  }
  return extent;
}

bool filledInEveryTile(const CheckerTiles& tiles, const Rect& space, const Rect& sideA, const Rect& sideB,
                       const std::vector<LoadedShape>& fillers, Rect* failed) {
  Rect both{std::min(sideA.xlo, sideB.xlo), std::min(sideA.ylo, sideB.ylo), std::max(sideA.xhi, sideB.xhi),
            std::max(sideA.yhi, sideB.yhi)};
  bool filled = true;
  tiles.around(both, [&](const Rect& grown) {
    if (!filled || !grown.touches(sideA) || !grown.touches(sideB)) return;
    std::vector<Rect> cover;
    for (const LoadedShape& filler : fillers)
      if (filler.extent.touches(grown)) cover.push_back(filler.rect);
    if (coveredBy(space, cover)) return;
    filled = false;
    if (failed) *failed = grown;
  });
  return filled;
}

std::vector<LoadedShape> netFillers(const Technology& tech, const Design& design, const ShapeIndex& index,
                                    const std::vector<const ViaSite*>& sites,
                                    const std::vector<const Variant*>& variants, int layer, const Rect& space,
                                    bool withPins) {
  // A defined via is drawn without the metal that its net's wire holds, so its drawn shapes are what a tile loads.
  std::vector<LoadedShape> fillers;
  for (size_t v = 0; v < variants.size(); ++v) {
    const Variant& variant = *variants[v];
    if (variant.via < 0 && v < sites.size()) {
      for (const ViaShape& shape : variant.defined.shapes)
        if (shape.layer == layer)
          fillers.push_back({shape.rect.shifted(sites[v]->at.x, sites[v]->at.y), variant.reach});
      continue;
    }
    for (const FillShape& shape : variant.metal)
      if (shape.layer == layer) fillers.push_back({shape.rect, variant.reach});
  }
  if (sites.empty()) return fillers;
  std::vector<int> ids;
  index.grid.query(layer, space, [&](int id) { ids.push_back(id); });
  std::sort(ids.begin(), ids.end());
  ids.erase(std::unique(ids.begin(), ids.end()), ids.end());
  for (int id : ids) {
    const ShapeRef& shape = index.shapes[size_t(id)];
    if (shape.net != sites.front()->net || shape.net < 0 || !shape.rect.touches(space)) continue;
    if (!withPins && (shape.kind == ShapeKind::Pin || shape.kind == ShapeKind::IoPin)) continue;
    bool old = false;
    for (const ViaSite* site : sites) old = old || isOldShape(*site, shape);
    if (!old) fillers.push_back({shape.rect, loadedExtent(tech, design, shape)});
  }
  return fillers;
}

// CUT SET

void CutSet::init(const Rect& extent, Coord binSize) {
  extent_ = extent;
  binSize_ = std::max<Coord>(1, binSize);
  columns_ = std::max(1, int((extent.width() + binSize_ - 1) / binSize_));
  rows_ = std::max(1, int((extent.height() + binSize_ - 1) / binSize_));
  bins_.assign(size_t(columns_) * size_t(rows_), {});
  rects_.clear();
  alive_.clear();
}

size_t CutSet::binOf(const Rect& cut) const {
  Coord cx = (cut.xlo + cut.xhi) / 2, cy = (cut.ylo + cut.yhi) / 2;
  int c = std::clamp(int((cx - extent_.xlo) / binSize_), 0, columns_ - 1);
  int r = std::clamp(int((cy - extent_.ylo) / binSize_), 0, rows_ - 1);
  return size_t(r) * size_t(columns_) + size_t(c);
}

int CutSet::add(const Rect& cut) {
  int id = int(rects_.size());
  rects_.push_back(cut);
  alive_.push_back(1);
  bins_[binOf(cut)].push_back(id);
  return id;
}

void CutSet::remove(int id) {
  alive_[size_t(id)] = 0;
  auto& bin = bins_[binOf(rects_[size_t(id)])];
  bin.erase(std::remove(bin.begin(), bin.end(), id), bin.end());
}

bool removeCut(CutSet& cuts, const Rect& cut) {
  int found = -1;
  cuts.near(cut, [&](int id) {
    if (found < 0 && cuts.rect(id) == cut) found = id;
  });
  if (found < 0) return false;
  cuts.remove(found);
  return true;
}

bool adjacentCutsHold(const CutSet& cuts, const AdjacentCutsRule& rule, const std::vector<int>& changed,
                      Rect* offender) {
  if (rule.cuts <= 0) return true;

  // Cuts are binned by centre, so the search box grows by one cut size beyond the rule's reach.
  auto neighbours = [&](int id, std::vector<int>& out) {
    const Rect& cut = cuts.rect(id);
    Coord margin = rule.within + std::max(cut.width(), cut.height());
    out.clear();
    cuts.near(cut.bloated(margin), [&](int other) {
      if (other != id && closerThan(cut, cuts.rect(other), rule.within)) out.push_back(other);
    });
  };

  std::vector<int> affected(changed), around;
  for (int id : changed) {
    neighbours(id, around);
    affected.insert(affected.end(), around.begin(), around.end());
  }
  std::sort(affected.begin(), affected.end());
  affected.erase(std::unique(affected.begin(), affected.end()), affected.end());

  for (int id : affected) {
    neighbours(id, around);
    if (int(around.size()) < rule.cuts) continue;
    for (int other : around)
      if (closerThan(cuts.rect(id), cuts.rect(other), rule.spacing)) {
        if (offender) *offender = cuts.rect(id);
        return false;
      }
  }
  return true;
}

}  // namespace lihir::vias

// METAL JOINS

namespace lihir::vias {

std::vector<Rect> maximalRectangles(const std::vector<Rect>& rects, const Rect& window) {
  std::vector<Rect> result;
  std::vector<Coord> xs{window.xlo, window.xhi}, ys{window.ylo, window.yhi};
  std::vector<Rect> clipped;
  for (const Rect& r : rects) {
    if (!r.overlaps(window)) continue;
    Rect c = r.intersection(window);
    clipped.push_back(c);
    xs.insert(xs.end(), {c.xlo, c.xhi});
    ys.insert(ys.end(), {c.ylo, c.yhi});
  }
  for (auto* axis : {&xs, &ys}) {
    std::sort(axis->begin(), axis->end());
    axis->erase(std::unique(axis->begin(), axis->end()), axis->end());
  }
  size_t columns = xs.size() - 1, rows = ys.size() - 1;
  std::vector<char> covered(columns * rows, 0);
  for (const Rect& r : clipped) {
    size_t c0 = size_t(std::lower_bound(xs.begin(), xs.end(), r.xlo) - xs.begin());
    size_t c1 = size_t(std::lower_bound(xs.begin(), xs.end(), r.xhi) - xs.begin());
    size_t r0 = size_t(std::lower_bound(ys.begin(), ys.end(), r.ylo) - ys.begin());
    size_t r1 = size_t(std::lower_bound(ys.begin(), ys.end(), r.yhi) - ys.begin());
    for (size_t row = r0; row < r1; ++row)
      for (size_t column = c0; column < c1; ++column) covered[row * columns + column] = 1;
  }
  auto rowCovers = [&](size_t row, size_t c0, size_t c1) {
    for (size_t column = c0; column < c1; ++column)
      if (!covered[row * columns + column]) return false;
    return true;
  };

  // Each run of columns covered in every row from r0 to r1 is maximal across, and kept when no row above or below
  // extends it.
  for (size_t r0 = 0; r0 < rows; ++r0) {
    std::vector<char> all(covered.begin() + long(r0 * columns), covered.begin() + long((r0 + 1) * columns));
    for (size_t r1 = r0; r1 < rows; ++r1) {
      if (r1 > r0)
        for (size_t column = 0; column < columns; ++column) all[column] = all[column] && covered[r1 * columns + column];
      if (std::none_of(all.begin(), all.end(), [](char c) { return c != 0; })) break;
      size_t column = 0;
      while (column < columns) {
        if (!all[column]) {
          ++column;
          continue;
        }
        size_t end = column;
        while (end < columns && all[end]) ++end;
        bool below = r0 > 0 && rowCovers(r0 - 1, column, end);
        bool above = r1 + 1 < rows && rowCovers(r1 + 1, column, end);
        if (!below && !above) result.push_back({xs[column], ys[r0], xs[end], ys[r1 + 1]});
        column = end;
      }
    }
  }
  return result;
}

namespace {

bool diagonalAtLeast(const Rect& r, Coord length) {
  double dx = double(r.width()), dy = double(r.height());
  return dx * dx + dy * dy >= double(length) * double(length);
}

}  // namespace

bool joinsHold(const std::vector<Rect>& metal, const std::vector<Rect>& added, Coord minWidth, Rect* where) {
  if (added.empty() || minWidth <= 0) return true;
  Rect window = added.front();
  for (const Rect& r : added)
    window = {std::min(window.xlo, r.xlo), std::min(window.ylo, r.ylo), std::max(window.xhi, r.xhi),
              std::max(window.yhi, r.yhi)};
  window = window.bloated(4 * minWidth);
  std::vector<Rect> all = metal;
  all.insert(all.end(), added.begin(), added.end());

  std::vector<Rect> wide;
  for (const Rect& r : maximalRectangles(all, window))
    if (r.width() >= minWidth && r.height() >= minWidth) wide.push_back(r);

  // width
  for (const Rect& r : added)
    if (!coveredBy(r.intersection(window), wide)) {
      if (where) *where = r;
      return false;
    }

  // joins between wide rectangles near the added metal
  auto meetsAdded = [&](const Rect& r) {
    return std::any_of(added.begin(), added.end(), [&](const Rect& a) { return a.overlaps(r); });
  };
  for (size_t i = 0; i < wide.size(); ++i)
    for (size_t j = i + 1; j < wide.size(); ++j) {
      const Rect& a = wide[i];
      const Rect& b = wide[j];
      if (!a.touches(b) || a.contains(b) || b.contains(a)) continue;
      if (!meetsAdded(a) && !meetsAdded(b)) continue;
      Rect join{std::max(a.xlo, b.xlo), std::max(a.ylo, b.ylo), std::min(a.xhi, b.xhi), std::min(a.yhi, b.yhi)};
      if (diagonalAtLeast(join, minWidth)) continue;

      // The router's checker lets a third rectangle bridge the join when it meets each of the two broadly enough.
      bool bridged = false;
      for (const Rect& c : wide)
        if (&c != &a && &c != &b && c.contains(join) && a.overlaps(c) && b.overlaps(c) &&
            diagonalAtLeast(a.intersection(c), minWidth) && diagonalAtLeast(b.intersection(c), minWidth))
          bridged = true;
      if (bridged) continue;
      if (where) *where = join;
      return false;
    }
  return true;
}

}  // namespace lihir::vias
