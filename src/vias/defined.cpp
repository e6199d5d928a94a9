#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <sstream>
#include <tuple>

#include "vias/rules.h"

namespace lihir::vias {

namespace {

constexpr Coord manufacturingGrid = 5;
constexpr size_t placementsPerSite = 48;

struct Side {
  int layer = -1;
  const Enclosure* rule = nullptr;
  std::vector<Rect> own;     // the net's metal near the site, old pads left out
  std::vector<Rect> wires;   // the part of it that the net's routing draws
  std::vector<Rect> oldPads;
};

struct Option {
  std::vector<Rect> rects;
  double area = 0;  // square database units beyond the net's own metal
};

Coord snap(Coord value) {
  Coord rest = ((value % manufacturingGrid) + manufacturingGrid) % manufacturingGrid;
  return rest * 2 < manufacturingGrid ? value - rest : value + manufacturingGrid - rest;
}

std::vector<std::pair<Coord, Coord>> orientations(const Enclosure& rule) {
  if (rule.overhang1 == rule.overhang2) return {{rule.overhang1, rule.overhang1}};
  return {{rule.overhang1, rule.overhang2}, {rule.overhang2, rule.overhang1}};
}

Rect centredAt(Point centre, Coord width, Coord height) {
  return {centre.x - width / 2, centre.y - height / 2, centre.x - width / 2 + width, centre.y - height / 2 + height};
}

// Wire of the given width along the centre line between two points
Rect bar(Point from, Point to, Coord width) {
  Coord half = width / 2;
  return {std::min(from.x, to.x) - half, std::min(from.y, to.y) - half, std::max(from.x, to.x) - half + width,
          std::max(from.y, to.y) - half + width};
}

Side sideOf(const Technology& tech, const ShapeIndex& index, const ViaSite& site, int layer, Coord reach) {
  Side side;
  side.layer = layer;
  const Layer& cut = tech.layers[size_t(site.cutLayer)];
  side.rule = layer == tech.vias[size_t(site.oldVia)].bottomLayer ? &cut.enclosureBelow : &cut.enclosureAbove;
  for (const FillShape& shape : site.oldShapes)
    if (shape.layer == layer) side.oldPads.push_back(shape.rect);
  Rect area = Rect{site.at.x, site.at.y, site.at.x, site.at.y}.bloated(reach);
  std::vector<int> ids;
  index.grid.query(layer, area, [&](int id) { ids.push_back(id); });
  std::sort(ids.begin(), ids.end());
  ids.erase(std::unique(ids.begin(), ids.end()), ids.end());
  for (int id : ids) {
    const ShapeRef& shape = index.shapes[size_t(id)];
    if (shape.net != site.net || shape.net < 0 || isOldShape(site, shape) || !shape.rect.overlaps(area)) continue;
    if (shape.kind == ShapeKind::Obstruction || shape.kind == ShapeKind::Fill) continue;
    side.own.push_back(shape.rect);
    if (shape.kind == ShapeKind::Wire) side.wires.push_back(shape.rect);
  }
  return side;
}

struct Placement {
  bool keepsFirst = true;   // the old cut stays and one cut is added, or both cuts are new
  std::vector<Rect> cuts;   // the new cuts
  Coord distance = 0;       // squared, from the old cut to the farthest new cut
};

Coord squared(Point a, Point b) { return (a.x - b.x) * (a.x - b.x) + (a.y - b.y) * (a.y - b.y); }

Point centreOf(const Rect& r) { return {(r.xlo + r.xhi) / 2, (r.ylo + r.yhi) / 2}; }

// Second cuts beside the old one: at the cut pitch, and where one rectangle of the net's own metal encloses a cut by
// itself. Cut pairs that replace the old cut: split about it, and wherever one rectangle of the net's metal holds
// both.
std::vector<Placement> placements(const Rect& first, Coord spacing, Coord reach, const std::vector<Side>& sides) {
  Point centre = centreOf(first);
  Coord width = first.width(), height = first.height();
  Coord pitchX = width + spacing, pitchY = height + spacing;

  std::vector<Point> seconds{{centre.x - pitchX, centre.y},
                             {centre.x + pitchX, centre.y},
                             {centre.x, centre.y - pitchY},
                             {centre.x, centre.y + pitchY}};
  Point left{centre.x - pitchX / 2, centre.y}, below{centre.x, centre.y - pitchY / 2};
  std::vector<std::pair<Point, Point>> pairs{{left, {left.x + pitchX, left.y}}, {below, {below.x, below.y + pitchY}}};
  for (const Side& side : sides)
    for (const Rect& metal : side.own)
      for (auto [overX, overY] : orientations(*side.rule)) {
        Rect region{metal.xlo + overX + width / 2, metal.ylo + overY + height / 2, metal.xhi - overX - width / 2,
                    metal.yhi - overY - height / 2};
        if (region.xlo > region.xhi || region.ylo > region.yhi) continue;
        auto clampX = [&](Coord x) { return std::clamp(x, region.xlo, region.xhi); };
        auto clampY = [&](Coord y) { return std::clamp(y, region.ylo, region.yhi); };
        Point nearest{clampX(centre.x), clampY(centre.y)};
        seconds.insert(seconds.end(), {{clampX(centre.x - pitchX), nearest.y},
                                       {clampX(centre.x + pitchX), nearest.y},
                                       {nearest.x, clampY(centre.y - pitchY)},
                                       {nearest.x, clampY(centre.y + pitchY)},
                                       {(region.xlo + region.xhi) / 2, (region.ylo + region.yhi) / 2}});

        // pairs with one cut held by this rectangle, at its corners and nearest the old cut
        for (Point p : {nearest, Point{region.xlo, region.ylo}, Point{region.xlo, region.yhi},
                        Point{region.xhi, region.ylo}, Point{region.xhi, region.yhi}})
          for (Point step : {Point{pitchX, 0}, Point{-pitchX, 0}, Point{0, pitchY}, Point{0, -pitchY}})
            pairs.push_back({p, {p.x + step.x, p.y + step.y}});

        // pairs held by this rectangle alone, nearest the old cut
        if (region.xhi - region.xlo >= pitchX) {
          Coord x = std::clamp(centre.x - pitchX / 2, region.xlo, region.xhi - pitchX);
          pairs.push_back({{x, nearest.y}, {x + pitchX, nearest.y}});
        }
        if (region.yhi - region.ylo >= pitchY) {
          Coord y = std::clamp(centre.y - pitchY / 2, region.ylo, region.yhi - pitchY);
          pairs.push_back({{nearest.x, y}, {nearest.x, y + pitchY}});
        }
      }

  std::vector<Placement> kept;
  for (Point p : seconds) {
    p = {snap(p.x), snap(p.y)};
    Rect cut = centredAt(p, width, height);
    if (squared(p, centre) > reach * reach || closerThan(first, cut, spacing)) continue;
    kept.push_back({true, {cut}, squared(p, centre)});
  }
  for (auto [a, b] : pairs) {
    Point step{b.x - a.x, b.y - a.y};
    a = {snap(a.x), snap(a.y)};
    b = {a.x + step.x, a.y + step.y};
    Rect cutA = centredAt(a, width, height), cutB = centredAt(b, width, height);
    if (cutA == first || cutB == first) continue;
    Coord distance = std::max(squared(a, centre), squared(b, centre));
    if (distance > reach * reach) continue;
    kept.push_back({false, {cutA, cutB}, distance});
  }

  auto key = [](const Placement& p) {
    std::vector<std::tuple<Coord, Coord>> corners;
    for (const Rect& cut : p.cuts) corners.emplace_back(cut.xlo, cut.ylo);
    return std::make_tuple(p.distance, !p.keepsFirst, corners);
  };
  std::sort(kept.begin(), kept.end(), [&](const Placement& a, const Placement& b) { return key(a) < key(b); });
  auto same = [&](const Placement& a, const Placement& b) { return key(a) == key(b); };
  kept.erase(std::unique(kept.begin(), kept.end(), same), kept.end());
  return kept;
}

// The second cut must sit on metal that reaches the first cut on the same layer, or the two cuts would join
// different parts of the net and neither would back up the other.
bool reachesFirstCut(const std::vector<Rect>& metal, const Rect& first, const Rect& second) {
  std::vector<char> joined(metal.size(), 0);
  std::vector<size_t> queue;
  for (size_t i = 0; i < metal.size(); ++i)
    if (metal[i].overlaps(first)) {
      joined[i] = 1;
      queue.push_back(i);
    }
  while (!queue.empty()) {
    size_t i = queue.back();
    queue.pop_back();
    for (size_t j = 0; j < metal.size(); ++j)
      if (!joined[j] && metal[j].overlaps(metal[i])) {
        joined[j] = 1;
        queue.push_back(j);
      }
  }
  std::vector<Rect> reached;
  for (size_t i = 0; i < metal.size(); ++i)
    if (joined[i]) reached.push_back(metal[i]);
  return coveredBy(second, reached);
}

// New metal that keeps its spacing to every shape of another net, which the judge would check anyway; testing it
// first spares the judge most of the refusals.
bool clearOfOthers(const Technology& tech, const ShapeIndex& index, int net, int layer, const Rect& rect) {
  const Layer& metal = tech.layers[size_t(layer)];
  Coord reach = metal.minSpacing;
  for (const auto& row : metal.spacingTable.spacing)
    for (Coord value : row) reach = std::max(reach, value);
  bool clear = true;
  index.grid.query(layer, rect.bloated(reach), [&](int id) {
    const ShapeRef& shape = index.shapes[size_t(id)];
    if (!clear || (shape.net == net && net >= 0) || !closerThan(rect, shape.rect, reach)) return;
    if (closerThan(rect, shape.rect, requiredSpacing(metal, rect, shape.rect))) clear = false;
  });
  return clear;
}

// Metal that one layer may take for the new cuts, least new metal first
std::vector<Option> layerOptions(const Technology& tech, const ShapeIndex& index, int net, const Side& side,
                                 const Rect& first, const Placement& placement) {
  std::vector<Rect> present = side.own;
  present.insert(present.end(), side.oldPads.begin(), side.oldPads.end());
  std::vector<Option> options;
  bool enclosed = std::all_of(placement.cuts.begin(), placement.cuts.end(),
                              [&](const Rect& cut) { return enclosureShortfall(cut, *side.rule, present) == 0; });
  if (enclosed) options.push_back({});

  Rect group = placement.cuts.front();
  for (const Rect& cut : placement.cuts)
    group = {std::min(group.xlo, cut.xlo), std::min(group.ylo, cut.ylo), std::max(group.xhi, cut.xhi),
             std::max(group.yhi, cut.yhi)};
  Point from = centreOf(first);
  Point to = centreOf(placement.cuts.front());
  for (const Rect& cut : placement.cuts)
    if (squared(centreOf(cut), from) < squared(to, from)) to = centreOf(cut);
  Coord width = tech.layers[size_t(side.layer)].width;
  for (auto [overX, overY] : orientations(*side.rule)) {
    Rect box{group.xlo - overX, group.ylo - overY, group.xhi + overX, group.yhi + overY};
    bool joined = std::any_of(present.begin(), present.end(), [&](const Rect& r) { return r.overlaps(box); });
    if (joined) options.push_back({{box}});

    // The join runs from the old cut, which its old pad encloses, so only the part beyond that pad is new.
    for (Point corner : {Point{to.x, from.y}, Point{from.x, to.y}}) {
      Option option;
      if (!(corner == from)) option.rects.push_back(bar(from, corner, width));
      if (!(corner == to)) option.rects.push_back(bar(corner, to, width));
      option.rects.push_back(box);
      options.push_back(option);
    }
  }

  auto unusable = [&](const Option& option) {
    for (const Rect& rect : option.rects)
      if (!clearOfOthers(tech, index, net, side.layer, rect)) return true;
    std::vector<Rect> metal = present;
    metal.insert(metal.end(), option.rects.begin(), option.rects.end());
    for (const Rect& cut : placement.cuts)
      if (!reachesFirstCut(metal, first, cut)) return true;
    return false;
  };
  options.erase(std::remove_if(options.begin(), options.end(), unusable), options.end());

  auto byCorner = [](const Rect& a, const Rect& b) {
    return std::tie(a.xlo, a.ylo, a.xhi, a.yhi) < std::tie(b.xlo, b.ylo, b.xhi, b.yhi);
  };
  for (Option& option : options) {
    option.area = 0;
    for (size_t i = 0; i < option.rects.size(); ++i) {
      std::vector<Rect> cover = present;
      cover.insert(cover.end(), option.rects.begin(), option.rects.begin() + long(i));
      for (const Rect& part : uncovered(option.rects[i], cover)) option.area += part.area();
    }
    std::sort(option.rects.begin(), option.rects.end(), byCorner);
  }
  std::stable_sort(options.begin(), options.end(), [](const Option& a, const Option& b) { return a.area < b.area; });
  std::vector<Option> unique;
  for (const Option& option : options)
    if (std::none_of(unique.begin(), unique.end(), [&](const Option& other) { return other.rects == option.rects; }))
      unique.push_back(option);
  return unique;
}

// Metal of a defined via that lies inside one of the net's own wires, a wire width or more from both of its ends and
// away from the via's point, is left to the wire, so the drawn metal does not change. OpenDB splits such a wire at the
// via's point when it orders the net for extraction, and where the wire ends at the via, that split has left the net
// in two pieces for OpenRCX.
std::vector<Rect> drawnParts(const Rect& rect, Point at, const std::vector<Rect>& wires) {
  std::vector<Rect> parts{rect};
  if (rect.contains({at.x, at.y, at.x, at.y})) return parts;
  for (const Rect& wire : wires) {
    if (!rect.overlaps(wire)) continue;
    bool vertical = wire.height() > wire.width();
    Coord width = vertical ? wire.width() : wire.height();
    Coord before = vertical ? rect.ylo - wire.ylo : rect.xlo - wire.xlo;
    Coord after = vertical ? wire.yhi - rect.yhi : wire.xhi - rect.xhi;
    if (before < width || after < width) continue;
    std::vector<Rect> rest;
    for (const Rect& part : parts)
      for (const Rect& piece : uncovered(part, {wire})) rest.push_back(piece);
    parts = rest;
  }
  return parts;
}

Variant makeVariant(const Technology& tech, const ViaSite& site, const Rect& first, const Placement& placement,
                    const std::vector<Side>& sides, const std::vector<std::pair<int, std::vector<Rect>>>& added) {
  const ViaDef& old = tech.vias[size_t(site.oldVia)];
  Variant variant;
  variant.addedCuts = placement.cuts;
  variant.dropsOldCut = !placement.keepsFirst;
  for (const FillShape& shape : site.oldShapes)
    if (shape.layer != site.cutLayer) variant.metal.push_back(shape);
  for (const auto& [layer, rects] : added)
    for (const Rect& rect : rects) variant.metal.push_back({layer, rect});

  ViaDef& via = variant.defined;
  via.bottomLayer = old.bottomLayer;
  via.cutLayer = old.cutLayer;
  via.topLayer = old.topLayer;
  variant.reach = placement.cuts.front();
  for (const FillShape& shape : variant.metal) {
    variant.reach = {std::min(variant.reach.xlo, shape.rect.xlo), std::min(variant.reach.ylo, shape.rect.ylo),
                     std::max(variant.reach.xhi, shape.rect.xhi), std::max(variant.reach.yhi, shape.rect.yhi)};
    const Side& side = shape.layer == sides[0].layer ? sides[0] : sides[1];
    for (const Rect& part : drawnParts(shape.rect, site.at, side.wires))
      via.shapes.push_back({shape.layer, part.shifted(-site.at.x, -site.at.y)});
  }
  if (placement.keepsFirst) via.shapes.push_back({site.cutLayer, first.shifted(-site.at.x, -site.at.y)});
  for (const Rect& cut : placement.cuts) {
    via.shapes.push_back({site.cutLayer, cut.shifted(-site.at.x, -site.at.y)});
    variant.reach = {std::min(variant.reach.xlo, cut.xlo), std::min(variant.reach.ylo, cut.ylo),
                     std::max(variant.reach.xhi, cut.xhi), std::max(variant.reach.yhi, cut.yhi)};
  }
  std::sort(via.shapes.begin(), via.shapes.end(), [](const ViaShape& a, const ViaShape& b) {
    return std::tie(a.layer, a.rect.xlo, a.rect.ylo, a.rect.xhi, a.rect.yhi) <
           std::tie(b.layer, b.rect.xlo, b.rect.ylo, b.rect.xhi, b.rect.yhi);
  });
  auto same = [](const ViaShape& a, const ViaShape& b) { return a.layer == b.layer && a.rect == b.rect; };
  via.shapes.erase(std::unique(via.shapes.begin(), via.shapes.end(), same), via.shapes.end());
  via.name = definedViaName(tech, via);
  return variant;
}

}  // namespace

std::string definedViaName(const Technology& tech, const ViaDef& via) {
  uint64_t hash = 14695981039346656037ull;
  auto mix = [&](const std::string& text) {
    for (unsigned char c : text) {
      hash ^= c;
      hash *= 1099511628211ull;
    }
  };
  for (const ViaShape& shape : via.shapes) {
    mix(tech.layers[size_t(shape.layer)].name);
    for (Coord value : {shape.rect.xlo, shape.rect.ylo, shape.rect.xhi, shape.rect.yhi})
      mix(" " + std::to_string(value));
    mix("\n");
  }
  char text[24];
  std::snprintf(text, sizeof text, "%08llx", static_cast<unsigned long long>((hash >> 32) ^ (hash & 0xffffffffull)));
  return tech.layers[size_t(via.cutLayer)].name + "_DEF_" + text;
}

std::string definedViaStatement(const Technology& tech, const ViaDef& via) {
  std::ostringstream out;
  out << "    - " << via.name;
  for (const ViaShape& shape : via.shapes)
    out << "\n      + RECT " << tech.layers[size_t(shape.layer)].name << " ( " << shape.rect.xlo << " "
        << shape.rect.ylo << " ) ( " << shape.rect.xhi << " " << shape.rect.yhi << " )";
  out << " ;\n";
  return out.str();
}

std::vector<Variant> definedVariants(const Technology& tech, const ShapeIndex& index, const ViaSite& site,
                                     const Settings& settings,
                                     const std::function<std::string(const Variant&)>& judge) {
  std::vector<Variant> legal, refused;
  const ViaDef& old = tech.vias[size_t(site.oldVia)];
  const Layer& cutLayer = tech.layers[size_t(site.cutLayer)];
  Rect first;
  int cuts = 0;
  for (const FillShape& shape : site.oldShapes)
    if (shape.layer == site.cutLayer) {
      first = shape.rect;
      ++cuts;
    }
  if (cuts != 1 || cutLayer.cutSpacing <= 0) return legal;

  Coord margin = settings.definedReach + tech.toDbu(1.0);
  std::vector<Side> sides{sideOf(tech, index, site, old.bottomLayer, margin),
                          sideOf(tech, index, site, old.topLayer, margin)};

  size_t tried = 0;
  for (const Placement& placement : placements(first, cutLayer.cutSpacing, settings.definedReach, sides)) {
    if (++tried > placementsPerSite) break;
    std::vector<Option> bottom = layerOptions(tech, index, site.net, sides[0], first, placement);
    std::vector<Option> top = layerOptions(tech, index, site.net, sides[1], first, placement);
    std::vector<std::pair<size_t, size_t>> pairs;
    for (size_t b = 0; b < bottom.size(); ++b)
      for (size_t t = 0; t < top.size(); ++t) pairs.push_back({b, t});
    std::stable_sort(pairs.begin(), pairs.end(), [&](const auto& p, const auto& q) {
      return bottom[p.first].area + top[p.second].area < bottom[q.first].area + top[q.second].area;
    });

    // A blocker names its layer, so one refusal rules out that layer's option for every pairing.
    std::vector<char> badBottom(bottom.size(), 0), badTop(top.size(), 0);
    for (const auto& [b, t] : pairs) {
      if (badBottom[b] || badTop[t]) continue;
      Variant variant = makeVariant(tech, site, first, placement, sides,
                                    {{sides[0].layer, bottom[b].rects}, {sides[1].layer, top[t].rects}});
      variant.blocker = judge(variant);
      if (variant.blocker.empty()) {
        legal.push_back(std::move(variant));
        break;
      }
      if (refused.empty()) refused.push_back(variant);
      std::istringstream words(variant.blocker);
      std::string name, rule, layer;
      words >> name >> rule >> layer;
      if (layer == tech.layers[size_t(sides[0].layer)].name) badBottom[b] = 1;
      else if (layer == tech.layers[size_t(sides[1].layer)].name) badTop[t] = 1;
      else break;
    }
    if (int(legal.size()) >= settings.definedPerSite) break;
  }

  // With nothing legal, the nearest refusal goes back as the evidence.
  return legal.empty() ? refused : legal;
}

}  // namespace lihir::vias
