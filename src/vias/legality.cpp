#include <algorithm>
#include <atomic>
#include <cmath>
#include <cstdio>
#include <map>
#include <memory>
#include <set>
#include <tuple>
#include <thread>

#include "antenna/antenna.h"
#include "ca/ca.h"
#include "vias/rules.h"
#include "vias/vias.h"

namespace lihir::vias {

namespace {

std::string describeShape(const Technology& tech, const Design& design, const ShapeRef& shape) {
  std::string text;
  switch (shape.kind) {
    case ShapeKind::Wire: text = "wire"; break;
    case ShapeKind::Via: text = "via"; break;
    case ShapeKind::Pin: text = "pin"; break;
    case ShapeKind::IoPin: text = "block pin"; break;
    case ShapeKind::Special: text = "special wire"; break;
    case ShapeKind::Obstruction: text = "obstruction"; break;
    case ShapeKind::Fill: text = "fill"; break;
  }
  if ((shape.kind == ShapeKind::Pin || shape.kind == ShapeKind::Obstruction) && shape.owner >= 0 &&
      shape.owner < int(design.components.size()))
    text += " of " + design.components[size_t(shape.owner)].name;
  if (shape.net >= 0 && shape.net < int(design.nets.size())) text += " on " + design.nets[size_t(shape.net)].name;
  return text + " at " + rectText(tech, shape.rect);
}

// Shape ids of one layer near an area, each once
std::vector<int> shapesNear(const ShapeIndex& index, int layer, const Rect& area) {
  std::vector<int> ids;
  index.grid.query(layer, area, [&](int id) { ids.push_back(id); });
  std::sort(ids.begin(), ids.end());
  ids.erase(std::unique(ids.begin(), ids.end()), ids.end());
  return ids;
}


// CRITICAL AREA

class CaWindow {
 public:
  CaWindow(const Technology& tech, const Design& design, const ShapeIndex& index)
      : tech_(tech), design_(design), index_(index) {}

  // Short CA added on one metal layer when the site's old metal gives way to the variant's
  double added(const ViaSite& site, const Variant& variant, int layer) {
    const ca::DefectModel& model = modelOf(layer);
    Coord half = Coord(model.xmaxUm * double(tech_.dbuPerMicron) / 2) + 1;

    Rect changed;
    bool first = true;
    auto grow = [&](const Rect& r) {
      changed = first ? r
                      : Rect{std::min(changed.xlo, r.xlo), std::min(changed.ylo, r.ylo), std::max(changed.xhi, r.xhi),
                             std::max(changed.yhi, r.yhi)};
      first = false;
    };
    for (const FillShape& shape : variant.metal)
      if (shape.layer == layer) grow(shape.rect);
    for (const FillShape& shape : site.oldShapes)
      if (shape.layer == layer) grow(shape.rect);
    if (first) return 0;

    // Without a neighbour of another net in reach the difference is zero, so the sweep is skipped.
    Rect clip = changed.bloated(half);
    std::vector<ca::NetRect> before;
    bool neighbour = false;
    int spareNet = int(design_.nets.size());
    for (int id : shapesNear(index_, layer, clip.bloated(half))) {
      const ShapeRef& shape = index_.shapes[size_t(id)];
      if (shape.kind == ShapeKind::Obstruction || shape.kind == ShapeKind::Fill) continue;
      int net = shape.net >= 0 ? shape.net : spareNet + id;
      if (net != site.net) neighbour = true;
      if (isOldShape(site, shape)) continue;
      before.push_back({shape.rect, net});
    }
    if (!neighbour) return 0;

    std::vector<ca::NetRect> after = before;
    for (const FillShape& shape : site.oldShapes)
      if (shape.layer == layer) before.push_back({shape.rect, site.net});
    for (const FillShape& shape : variant.metal)
      if (shape.layer == layer) after.push_back({shape.rect, site.net});
    return ca::shortCriticalArea(after, clip, model) - ca::shortCriticalArea(before, clip, model);
  }

 private:
  const ca::DefectModel& modelOf(int layer) {
    auto found = models_.find(layer);
    if (found != models_.end()) return found->second;
    return models_.emplace(layer, ca::makeModel(ca::layerX0(tech_, layer), 10, 16, tech_.dbuPerMicron)).first->second;
  }

  const Technology& tech_;
  const Design& design_;
  const ShapeIndex& index_;
  std::map<int, ca::DefectModel> models_;
};

// VARIANT CHECKS

class Judge {
 public:
  Judge(const Technology& tech, const Design& design, const ShapeIndex& index, const CheckerTiles& tiles)
      : tech_(tech), design_(design), index_(index), tiles_(tiles) {}

  std::string judge(const ViaSite& site, const Variant& variant) {
    const ViaDef& def = viaOf(tech_, variant);
    const std::string name = def.name;

    // die boundary
    for (const FillShape& shape : variant.metal)
      if (!design_.dieArea.contains(shape.rect))
        return name + " die_boundary " + tech_.layers[size_t(shape.layer)].name + " " + rectText(tech_, shape.rect);

    // The router's checker judges each rectangle of a defined via on its own, so a part that drawnParts trimmed to a
    // sliver beside the net's wire is flagged for minimum width even where the wire widens it. The old via's pads
    // (TopVia1EWNS has a 1.5 um pad on TopMetal1) were there before and pass.
    for (const ViaShape& shape : def.shapes) {
      if (shape.layer == def.cutLayer) continue;
      const Layer& layer = tech_.layers[size_t(shape.layer)];
      Rect placed = shape.rect.shifted(site.at.x, site.at.y);
      bool old = std::any_of(site.oldShapes.begin(), site.oldShapes.end(),
                             [&](const FillShape& pad) { return pad.layer == shape.layer && pad.rect == placed; });
      if (!old && std::min(placed.width(), placed.height()) < layer.width)
        return name + " min_width " + layer.name + " " + rectText(tech_, placed);
    }

    // A checker tile that loads the via without the wire under it sees the via's rectangles alone, and flags two of
    // them that meet in a patch whose diagonal is shorter than the layer's width (NS Metal, a pad beside a pad).
    for (size_t i = 0; i < def.shapes.size(); ++i)
      for (size_t j = i + 1; j < def.shapes.size(); ++j) {
        const ViaShape& a = def.shapes[i];
        const ViaShape& b = def.shapes[j];
        if (a.layer != b.layer || a.layer == def.cutLayer || !a.rect.touches(b.rect)) continue;
        Rect meet = a.rect.intersection(b.rect);
        if (meet == a.rect || meet == b.rect) continue;
        Coord width = tech_.layers[size_t(a.layer)].width;
        if (meet.width() * meet.width() + meet.height() * meet.height() < width * width)
          return name + " thin_overlap " + tech_.layers[size_t(a.layer)].name + " " +
                 rectText(tech_, meet.shifted(site.at.x, site.at.y));
      }

    // every shape that met the old pads must meet the new metal, or the swap would open or notch the net
    for (const FillShape& old : site.oldShapes) {
      if (old.layer == site.cutLayer) continue;
      for (int id : shapesNear(index_, old.layer, old.rect)) {
        const ShapeRef& shape = index_.shapes[size_t(id)];
        if (shape.net != site.net || isOldShape(site, shape) || !shape.rect.touches(old.rect)) continue;
        bool met = false;
        for (const FillShape& pad : variant.metal)
          if (pad.layer == old.layer && pad.rect.touches(shape.rect)) met = true;
        if (!met)
          return name + " old_pad " + tech_.layers[size_t(old.layer)].name + " leaves " +
                 describeShape(tech_, design_, shape);
      }
    }

    // enclosure of both cuts by the variant's own metal or the net's wires and pins
    const Layer& cutLayer = tech_.layers[size_t(site.cutLayer)];
    std::vector<Rect> cuts = variant.addedCuts;
    for (const FillShape& shape : site.oldShapes)
      if (shape.layer == site.cutLayer) cuts.push_back(shape.rect);
    for (int layer : {def.bottomLayer, def.topLayer}) {
      const Enclosure& rule = layer == def.bottomLayer ? cutLayer.enclosureBelow : cutLayer.enclosureAbove;
      for (const Rect& cut : cuts) {
        std::vector<Rect> metal;
        for (const FillShape& shape : variant.metal)
          if (shape.layer == layer) metal.push_back(shape.rect);
        for (int id : shapesNear(index_, layer, cut.bloated(std::max(rule.overhang1, rule.overhang2)))) {
          const ShapeRef& shape = index_.shapes[size_t(id)];
          if (shape.net == site.net &&
              (shape.kind == ShapeKind::Wire || shape.kind == ShapeKind::Pin || shape.kind == ShapeKind::IoPin))
            metal.push_back(shape.rect);
        }
        Coord missing = enclosureShortfall(cut, rule, metal);
        if (missing > 0)
          return name + " enclosure " + tech_.layers[size_t(layer)].name + " of cut at " + rectText(tech_, cut) +
                 " short by " + microns(tech_, missing);
      }
    }

    // Metal spacing to every shape of another net, and to the net's own shapes across a space that no metal of the
    // net fills, which would be a notch or a gap between separate shapes.
    for (const FillShape& shape : variant.metal) {
      const Layer& layer = tech_.layers[size_t(shape.layer)];
      Coord reach = std::max(layer.minSpacing, maxSpacing(layer));
      for (int id : shapesNear(index_, shape.layer, shape.rect.bloated(reach))) {
        const ShapeRef& other = index_.shapes[size_t(id)];
        bool own = other.net == site.net && other.net >= 0;
        if (own && (isOldShape(site, other) || other.rect.touches(shape.rect))) continue;
        Coord need = requiredSpacing(layer, shape.rect, other.rect);
        if (!closerThan(shape.rect, other.rect, need)) continue;
        // The router's checker does not take a cell pin as filling the space next to a defined via's shapes.
        Rect space = gapBetween(shape.rect, other.rect);
        std::string text = name + " spacing " + layer.name + " " +
                           microns(tech_, Coord(edgeDistance(shape.rect, other.rect))) + "<" + microns(tech_, need) +
                           " to " + describeShape(tech_, design_, other);
        if (!own || !filledByNet(index_, {&site}, variant.metal, shape.layer, space, variant.via >= 0)) return text;
        Rect tile;
        if (!filledInEveryTile(tiles_, space, variant.reach, loadedExtent(tech_, design_, other),
                               netFillers(tech_, design_, index_, {&site}, {&variant}, shape.layer, space,
                                          variant.via >= 0),
                               &tile))
          return text + ", unfilled in the checker's tile " + rectText(tech_, tile);
      }
    }

    // A defined via may keep the old pad apart from the new one, so its own shapes are checked against each other.
    // The router's checker does not take a cell pin as filling the space between two shapes of one via.
    for (size_t i = 0; i < variant.metal.size(); ++i)
      for (size_t j = i + 1; j < variant.metal.size(); ++j) {
        const FillShape& a = variant.metal[i];
        const FillShape& b = variant.metal[j];
        if (a.layer != b.layer || a.rect.touches(b.rect)) continue;
        const Layer& layer = tech_.layers[size_t(a.layer)];
        Coord need = requiredSpacing(layer, a.rect, b.rect);
        if (!closerThan(a.rect, b.rect, need)) continue;
        Rect space = gapBetween(a.rect, b.rect);
        std::string text = name + " spacing " + layer.name + " " +
                           microns(tech_, Coord(edgeDistance(a.rect, b.rect))) + "<" + microns(tech_, need) +
                           " between its own shapes at " + rectText(tech_, a.rect) + " and " + rectText(tech_, b.rect);
        if (!filledByNet(index_, {&site}, variant.metal, a.layer, space, false)) return text;
        Rect tile;
        if (!filledInEveryTile(tiles_, space, variant.reach, variant.reach,
                               netFillers(tech_, design_, index_, {&site}, {&variant}, a.layer, space, false), &tile))
          return text + ", unfilled in the checker's tile " + rectText(tech_, tile);
      }

    // cut spacing to every cut, the net's own included
    for (const Rect& cut : variant.addedCuts) {
      for (int id : shapesNear(index_, site.cutLayer, cut.bloated(cutLayer.cutSpacing + 1))) {
        const ShapeRef& other = index_.shapes[size_t(id)];
        if (isOldShape(site, other)) continue;
        if (closerThan(cut, other.rect, cutLayer.cutSpacing))
          return name + " cut_spacing " + cutLayer.name + " " + microns(tech_, Coord(edgeDistance(cut, other.rect))) +
                 "<" + microns(tech_, cutLayer.cutSpacing) + " to " + describeShape(tech_, design_, other);
        if (other.net != site.net && cutsMerge(cut, other.rect, cutLayer.cutSpacing))
          return name + " cut_merge " + cutLayer.name + " " + microns(tech_, Coord(edgeDistance(cut, other.rect))) +
                 " facing " + describeShape(tech_, design_, other);
      }
    }

    // adjacent cuts against the layout as it is
    if (cutLayer.adjacentCuts) {
      std::string failure = adjacentCuts(site, variant, *cutLayer.adjacentCuts);
      if (!failure.empty()) return name + " " + failure;
    }

    // minimum area of the metal joined to each new pad
    for (int layer : {def.bottomLayer, def.topLayer}) {
      const Layer& metalLayer = tech_.layers[size_t(layer)];
      if (metalLayer.minArea <= 0) continue;
      std::vector<Rect> joined, own;
      for (const FillShape& shape : variant.metal)
        if (shape.layer == layer) own.push_back(shape.rect);
      joined = own;
      for (const Rect& pad : own)
        for (int id : shapesNear(index_, layer, pad)) {
          const ShapeRef& shape = index_.shapes[size_t(id)];
          if (shape.net == site.net && !isOldShape(site, shape) && shape.rect.touches(pad))
            joined.push_back(shape.rect);
        }
      double area = unionArea(joined) / double(tech_.dbuPerMicron) / double(tech_.dbuPerMicron);
      if (area + 1e-9 < metalLayer.minArea) {
        char text[96];
        std::snprintf(text, sizeof text, " min_area %s %.4f<%.4f", metalLayer.name.c_str(), area, metalLayer.minArea);
        return name + text;
      }
    }

    // narrow joins of the new metal with the net's own
    for (int layer : {def.bottomLayer, def.topLayer}) {
      std::vector<Rect> metal, added;
      Rect area;
      bool first = true;
      for (const FillShape& shape : variant.metal) {
        if (shape.layer != layer) continue;
        bool old = std::any_of(site.oldShapes.begin(), site.oldShapes.end(),
                               [&](const FillShape& o) { return o.layer == layer && o.rect == shape.rect; });
        (old ? metal : added).push_back(shape.rect);
        area = first ? shape.rect : Rect{std::min(area.xlo, shape.rect.xlo), std::min(area.ylo, shape.rect.ylo),
                                         std::max(area.xhi, shape.rect.xhi), std::max(area.yhi, shape.rect.yhi)};
        first = false;
      }
      if (added.empty()) continue;
      const Layer& metalLayer = tech_.layers[size_t(layer)];
      for (int id : shapesNear(index_, layer, area.bloated(5 * metalLayer.width))) {
        const ShapeRef& shape = index_.shapes[size_t(id)];
        if (shape.net == site.net && shape.net >= 0 && !isOldShape(site, shape) && shape.kind != ShapeKind::Obstruction)
          metal.push_back(shape.rect);
      }
      Rect where;
      if (!joinsHold(metal, added, metalLayer.width, &where))
        return name + " narrow_join " + metalLayer.name + " at " + rectText(tech_, where);
    }
    return "";
  }

 private:
  static Coord maxSpacing(const Layer& layer) {
    Coord most = layer.minSpacing;
    for (const auto& row : layer.spacingTable.spacing)
      for (Coord value : row) most = std::max(most, value);
    return most;
  }

  // The rule counts cuts of every net, so existing cuts come from the index and the site's own cut stays.
  std::string adjacentCuts(const ViaSite& site, const Variant& variant, const AdjacentCutsRule& rule) {
    Coord reach = 2 * rule.within + 2 * tech_.toDbu(1.0);
    Rect area = variant.reach.bloated(reach);
    CutSet cuts;
    cuts.init(area, std::max<Coord>(rule.within, 100));
    for (int id : shapesNear(index_, site.cutLayer, area)) {
      const ShapeRef& shape = index_.shapes[size_t(id)];
      bool removed = variant.dropsOldCut && isOldShape(site, shape);
      if (shape.kind != ShapeKind::Obstruction && !removed) cuts.add(shape.rect);
    }
    std::vector<int> added;
    for (const Rect& cut : variant.addedCuts) added.push_back(cuts.add(cut));
    Rect offender;
    if (adjacentCutsHold(cuts, rule, added, &offender)) return "";
    return "adjacent_cuts " + tech_.layers[size_t(site.cutLayer)].name + " cut at " + rectText(tech_, offender);
  }

  const Technology& tech_;
  const Design& design_;
  const ShapeIndex& index_;
  const CheckerTiles& tiles_;
};

// ANTENNA

// Each net's ratios are evaluated once. A swap whose added cut and metal area cannot carry any gate of the net past a
// limit passes without a second evaluation. The last net is kept, because a thread takes the sites of one net in turn.
class AntennaGuard {
 public:
  AntennaGuard(const Technology& tech, const Design& design) : tech_(tech), design_(design) {}

  // Swaps of one net together, each a site with its variant
  std::string judge(const std::vector<std::pair<const ViaSite*, const Variant*>>& swaps, double metalAdded) {
    const State& state = stateOf(swaps.front().first->net);
    if (state.checks.empty()) return "";
    double cutAdded = 0;
    for (const auto& [site, variant] : swaps) {
      for (const Rect& cut : variant->addedCuts) cutAdded += cut.area();
      if (variant->dropsOldCut)
        for (const FillShape& shape : site->oldShapes)
          if (shape.layer == site->cutLayer) cutAdded -= shape.rect.area();
    }
    cutAdded /= double(design_.dbuPerMicron) * double(design_.dbuPerMicron);
    bool room = true;
    for (const AntennaPinCheck& pin : state.checks)
      for (const AntennaLayerCheck& layer : pin.layers) {
        double added = tech_.layers[size_t(layer.layer)].type == LayerType::Cut ? cutAdded : metalAdded;
        if (layer.gateArea <= 0 || added <= 0) continue;
        double rise = added / layer.gateArea;
        if ((layer.partialLimit > 0 && layer.partial + rise > layer.partialLimit) ||
            (layer.cumulativeLimit > 0 && layer.cumulative + rise > layer.cumulativeLimit))
          room = false;
      }
    if (room) return "";

    NetGeometry geometry = state.geometry;
    for (const auto& [site, variant] : swaps) {
      if (variant->dropsOldCut)
        for (const FillShape& old : site->oldShapes)
          if (old.layer == site->cutLayer)
            geometry.shapes.erase(std::remove_if(geometry.shapes.begin(), geometry.shapes.end(),
                                                 [&](const FillShape& shape) {
                                                   return shape.layer == old.layer && shape.rect == old.rect;
                                                 }),
                                  geometry.shapes.end());
      geometry.shapes.insert(geometry.shapes.end(), variant->metal.begin(), variant->metal.end());
      for (const Rect& cut : variant->addedCuts) geometry.shapes.push_back({site->cutLayer, cut});
    }
    return worse(state.checks, evaluateAntenna(tech_, design_, geometry));
  }

  // The first gate and layer that the new ratios carry past a limit, or further past it, empty when none
  std::string worse(const std::vector<AntennaPinCheck>& before, const std::vector<AntennaPinCheck>& after) {
    std::map<std::pair<int, int>, const AntennaLayerCheck*> old;
    for (const AntennaPinCheck& pin : before)
      for (const AntennaLayerCheck& layer : pin.layers) old[{pin.terminal, layer.layer}] = &layer;
    std::string first;
    excess_ = 0;
    for (const AntennaPinCheck& pin : after)
      for (const AntennaLayerCheck& layer : pin.layers) {
        if (!layer.violated()) continue;
        auto found = old.find({pin.terminal, layer.layer});
        if (found != old.end() && found->second->violated() && layer.ratio() <= found->second->ratio() + 1e-9) continue;
        excess_ = std::max(excess_, layer.ratio() / layer.limit());
        if (!first.empty()) continue;
        char text[64];
        std::snprintf(text, sizeof text, " ratio %.2f>%.2f at ", layer.ratio(), layer.limit());
        first = "antenna " + tech_.layers[size_t(layer.layer)].name + text + pinName(design_, pin.component, pin.pin);
      }
    return first;
  }

  double excess() const { return excess_; }  // largest share of its limit among the refused ratios

 private:
  struct State {
    int net = -1;
    NetGeometry geometry;
    std::vector<AntennaPinCheck> checks;
  };

  const State& stateOf(int net) {
    if (state_.net == net) return state_;
    state_ = State{};
    state_.net = net;
    state_.geometry = netGeometry(tech_, design_, net);
    bool gates = std::any_of(state_.geometry.terminals.begin(), state_.geometry.terminals.end(),
                             [](const AntennaTerminal& terminal) { return terminal.isGate; });
    if (gates) state_.checks = evaluateAntenna(tech_, design_, state_.geometry);
    return state_;
  }

  const Technology& tech_;
  const Design& design_;
  State state_;
  double excess_ = 0;
};

Variant placeVariant(const Technology& tech, const ViaSite& site, int via) {
  const ViaDef& def = tech.vias[size_t(via)];
  Variant variant;
  variant.via = via;
  bool first = true;
  for (const ViaShape& shape : def.shapes) {
    Rect rect = placeViaRect(shape.rect, site.at, Orient::N);
    variant.reach = first ? rect
                          : Rect{std::min(variant.reach.xlo, rect.xlo), std::min(variant.reach.ylo, rect.ylo),
                                 std::max(variant.reach.xhi, rect.xhi), std::max(variant.reach.yhi, rect.yhi)};
    first = false;
    if (shape.layer != def.cutLayer) {
      variant.metal.push_back({shape.layer, rect});
      continue;
    }
    bool existing = false;
    for (const FillShape& old : site.oldShapes)
      if (old.layer == shape.layer && old.rect == rect) existing = true;
    if (!existing) variant.addedCuts.push_back(rect);
  }
  return variant;
}

double excessArea(const Technology& tech, const ShapeIndex& index, const ViaSite& site, const Variant& variant) {
  double excess = 0;
  for (const FillShape& shape : variant.metal) {
    std::vector<Rect> own;
    for (int id : shapesNear(index, shape.layer, shape.rect)) {
      const ShapeRef& other = index.shapes[size_t(id)];
      if (other.net == site.net) own.push_back(other.rect);
    }
    for (const Rect& part : uncovered(shape.rect, own)) excess += part.area();
  }
  return excess / double(tech.dbuPerMicron) / double(tech.dbuPerMicron);
}

}  // namespace

// SITES

// Clock nets by their DEF use are no signal nets, as in the database's own count
bool signalNet(const Net& net) { return !net.special && !net.isSupply() && net.use != NetUse::Clock; }

std::string forbiddenKey(const std::string& net, int cutLayer, Point at, const std::string& newVia) {
  return net + "\t" + std::to_string(cutLayer) + "\t" + std::to_string(at.x) + "\t" + std::to_string(at.y) + "\t" +
         newVia;
}

const ViaDef& viaOf(const Technology& tech, const Variant& variant) {
  return variant.via >= 0 ? tech.vias[size_t(variant.via)] : variant.defined;
}

int countSingleCutSignalVias(const Technology& tech, const Design& design) {
  int count = 0;
  for (const Net& net : design.nets) {
    if (!signalNet(net)) continue;
    for (const ViaInstance& via : net.vias)
      if (via.via >= 0 && tech.vias[size_t(via.via)].cutCount() == 1) ++count;
  }
  return count;
}

std::vector<int> doubleCutVariants(const Technology& tech, int singleVia) {
  const ViaDef& single = tech.vias[size_t(singleVia)];
  std::vector<Rect> singleCuts;
  for (const ViaShape& shape : single.shapes)
    if (shape.layer == single.cutLayer) singleCuts.push_back(shape.rect);
  std::vector<int> variants;
  if (singleCuts.size() != 1) return variants;
  for (size_t v = 0; v < tech.vias.size(); ++v) {
    const ViaDef& def = tech.vias[v];
    if (!def.isDefault || def.cutLayer != single.cutLayer || def.bottomLayer != single.bottomLayer ||
        def.topLayer != single.topLayer || def.cutCount() != 2)
      continue;
    bool keepsCut = false;
    for (const ViaShape& shape : def.shapes)
      if (shape.layer == def.cutLayer && shape.rect == singleCuts.front()) keepsCut = true;
    if (keepsCut) variants.push_back(int(v));
  }
  std::sort(variants.begin(), variants.end(),
            [&](int a, int b) { return tech.vias[size_t(a)].name < tech.vias[size_t(b)].name; });
  return variants;
}

// PLAN CRITICAL AREA

// The CA of each swap is measured alone against the layout, which misses what two nearby swaps add together and can
// count a credit twice. The plan's own change is therefore measured on tiles around the chosen swaps, each tile
// counting only the centres inside it, so that the tiles add up exactly.
std::map<int, double> planCaChange(const Technology& tech, const Design& design, const ShapeIndex& index,
                                   const std::vector<ViaSite>& sites, int threads) {
  constexpr Coord tileSize = 20000;
  std::map<int, std::map<std::pair<int, int>, std::vector<int>>> tilesOf;  // layer to tile to its chosen sites
  std::map<int, ca::DefectModel> models;
  for (int s = 0; s < int(sites.size()); ++s) {
    const ViaSite& site = sites[size_t(s)];
    if (site.chosen < 0) continue;
    std::vector<FillShape> changed = site.oldShapes;
    const Variant& variant = site.variants[size_t(site.chosen)];
    changed.insert(changed.end(), variant.metal.begin(), variant.metal.end());
    for (const FillShape& shape : changed) {
      if (tech.layers[size_t(shape.layer)].type != LayerType::Routing) continue;
      auto model = models.find(shape.layer);
      if (model == models.end())
        model = models.emplace(shape.layer, ca::makeModel(ca::layerX0(tech, shape.layer), 10, 16, tech.dbuPerMicron))
                    .first;
      Coord half = Coord(model->second.xmaxUm * double(tech.dbuPerMicron) / 2) + 1;
      Rect reach = shape.rect.bloated(half);
      int c0 = int(std::floor(double(reach.xlo - design.dieArea.xlo) / double(tileSize)));
      int c1 = int(std::floor(double(reach.xhi - design.dieArea.xlo) / double(tileSize)));
      int r0 = int(std::floor(double(reach.ylo - design.dieArea.ylo) / double(tileSize)));
      int r1 = int(std::floor(double(reach.yhi - design.dieArea.ylo) / double(tileSize)));
      for (int r = r0; r <= r1; ++r)
        for (int c = c0; c <= c1; ++c) {
          std::vector<int>& list = tilesOf[shape.layer][{c, r}];
          if (list.empty() || list.back() != s) list.push_back(s);
        }
    }
  }

  struct Tile {
    int layer;
    Rect clip;
    const std::vector<int>* sites;
  };
  std::vector<Tile> tiles;
  for (const auto& [layer, map] : tilesOf)
    for (const auto& [cell, list] : map) {
      Coord x = design.dieArea.xlo + Coord(cell.first) * tileSize, y = design.dieArea.ylo + Coord(cell.second) * tileSize;
      tiles.push_back({layer, Rect{x, y, x + tileSize, y + tileSize}, &list});
    }

  // Tiles differ widely in their shapes, so each thread takes the next tile that is left.
  std::vector<double> change(tiles.size(), 0.0);
  std::atomic<size_t> next{0};
  auto work = [&]() {
    for (size_t t = next++; t < tiles.size(); t = next++) {
      const Tile& tile = tiles[t];
      const ca::DefectModel& model = models.at(tile.layer);
      Coord half = Coord(model.xmaxUm * double(tech.dbuPerMicron) / 2) + 1;
      std::set<std::tuple<int, Coord, Coord, Coord, Coord>> oldPads;
      for (int s : *tile.sites)
        for (const FillShape& shape : sites[size_t(s)].oldShapes)
          if (shape.layer == tile.layer)
            oldPads.insert({sites[size_t(s)].net, shape.rect.xlo, shape.rect.ylo, shape.rect.xhi, shape.rect.yhi});
      std::vector<ca::NetRect> before, after;
      int spareNet = int(design.nets.size());
      for (int id : shapesNear(index, tile.layer, tile.clip.bloated(half))) {
        const ShapeRef& shape = index.shapes[size_t(id)];
        if (shape.kind == ShapeKind::Obstruction || shape.kind == ShapeKind::Fill) continue;
        int net = shape.net >= 0 ? shape.net : spareNet + id;
        before.push_back({shape.rect, net});
        bool old = shape.kind == ShapeKind::Via &&
                   oldPads.count({shape.net, shape.rect.xlo, shape.rect.ylo, shape.rect.xhi, shape.rect.yhi});
        if (!old) after.push_back({shape.rect, net});
      }
      for (int s : *tile.sites) {
        const ViaSite& site = sites[size_t(s)];
        for (const FillShape& shape : site.variants[size_t(site.chosen)].metal)
          if (shape.layer == tile.layer) after.push_back({shape.rect, site.net});
      }
      change[t] = ca::shortCriticalArea(after, tile.clip, model) - ca::shortCriticalArea(before, tile.clip, model);
    }
  };
  std::vector<std::thread> pool;
  for (int t = 1; t < std::max(1, threads); ++t) pool.emplace_back(work);
  work();
  for (std::thread& thread : pool) thread.join();

  std::map<int, double> total;
  for (size_t t = 0; t < tiles.size(); ++t) total[tiles[t].layer] += change[t];
  return total;
}

// The swaps of a round may spend half of what is left of a net's share after the antenna edits, and the fill planner
// keeps the rest. A net inside the margin without a share may take nothing.
std::map<int, double> swapAllowances(const Design& design, const Settings& settings, const std::vector<ViaSite>& sites) {
  std::map<int, double> allowance;
  for (const ViaSite& site : sites)
    for (const Variant& variant : site.variants)
      for (const auto& [net, delay] : variant.charges) {
        if (allowance.count(net)) continue;
        const std::string& name = design.nets[size_t(net)].name;
        auto share = settings.delayShare.find(name);
        auto spent = settings.spent.find(name);
        allowance[net] = share == settings.delayShare.end()
                             ? 0.0
                             : std::max(0.0, share->second - (spent == settings.spent.end() ? 0.0 : spent->second)) / 2;
      }
  return allowance;
}

std::vector<ViaSite> findSites(const Technology& tech, const Design& design, const ShapeIndex& index,
                               const Settings& settings) {
  std::vector<ViaSite> sites;
  std::map<int, std::vector<int>> variantsOf;
  for (int n = 0; n < int(design.nets.size()); ++n) {
    const Net& net = design.nets[size_t(n)];
    if (!signalNet(net)) continue;
    for (int i = 0; i < int(net.vias.size()); ++i) {
      const ViaInstance& instance = net.vias[size_t(i)];
      if (instance.via < 0) continue;
      const ViaDef& def = tech.vias[size_t(instance.via)];
      if (def.cutCount() != 1) continue;
      ViaSite site;
      site.net = n;
      site.viaIndex = i;
      site.cutLayer = def.cutLayer;
      site.at = instance.at;
      site.oldVia = instance.via;
      for (const ViaShape& shape : def.shapes)
        site.oldShapes.push_back({shape.layer, placeViaRect(shape.rect, instance.at, instance.orient)});
      if (settings.clockNets.count(net.name)) {
        site.excluded = true;
        site.excludedReason = "clock_net";
      } else if (settings.dontTouchNets.count(net.name)) {
        site.excluded = true;
        site.excludedReason = "dont_touch";
      }
      sites.push_back(std::move(site));
    }
  }
  std::sort(sites.begin(), sites.end(), [&](const ViaSite& a, const ViaSite& b) {
    const std::string& netA = design.nets[size_t(a.net)].name;
    const std::string& netB = design.nets[size_t(b.net)].name;
    if (netA != netB) return netA < netB;
    if (a.cutLayer != b.cutLayer) return a.cutLayer < b.cutLayer;
    if (a.at.x != b.at.x) return a.at.x < b.at.x;
    if (a.at.y != b.at.y) return a.at.y < b.at.y;
    return a.viaIndex < b.viaIndex;
  });

  // VARIANTS
  for (ViaSite& site : sites)
    if (!site.excluded && !variantsOf.count(site.oldVia))
      variantsOf.emplace(site.oldVia, doubleCutVariants(tech, site.oldVia));

  // Sites are judged apart from each other, so threads take interleaved sites and the result does not depend on
  // their number.
  CheckerTiles tiles = checkerTiles(design);

  // A swap that adds coupling delays its own net and the nets beside its new metal. Those on a path of the list, and
  // those inside the setup margin, are budgeted and charged the delay that it adds to them.
  auto critical = [&](const std::string& name) {
    auto slack = settings.setupSlack.find(name);
    return slack != settings.setupSlack.end() && slack->second < settings.setupMarginNs;
  };
  auto budgeted = [&](const std::string& name) { return settings.delayShare.count(name) || critical(name); };
  bool budgets = !settings.delayShare.empty() || !settings.setupSlack.empty();
  std::vector<double> resistances;
  for (const auto& [name, drive] : settings.drive)
    if (drive.resistance > 0) resistances.push_back(drive.resistance);
  std::sort(resistances.begin(), resistances.end());
  double typicalResistance = resistances.empty() ? 0 : resistances[resistances.size() / 2];

  auto work = [&](int first, int step) {
    Judge judge(tech, design, index, tiles);
    AntennaGuard antenna(tech, design);
    CaWindow window(tech, design, index);
    std::unique_ptr<NetTree> tree;
    for (size_t s = size_t(first); s < sites.size(); s += size_t(step)) {
      ViaSite& site = sites[s];
      if (site.excluded) continue;
      const Net& net = design.nets[size_t(site.net)];

      // A swap taken back before is refused like an illegal one, so that the site may take another variant.
      bool siteForbidden = settings.forbidden.count(forbiddenKey(net.name, site.cutLayer, site.at, kAnyVia)) > 0;
      auto verdict = [&](const Variant& variant) {
        const std::string& name = viaOf(tech, variant).name;
        if (settings.forbidden.count(forbiddenKey(net.name, site.cutLayer, site.at, name)))
          return name + " forbidden, taken back before";
        if (siteForbidden) return name + " forbidden, a swap at this site was taken back for timing";
        std::string blocker = judge.judge(site, variant);
        if (blocker.empty()) {
          blocker = antenna.judge({{&site, &variant}}, excessArea(tech, index, site, variant));
          if (!blocker.empty()) blocker = name + " " + blocker;
        }
        return blocker;
      };
      for (int via : variantsOf.at(site.oldVia)) {
        Variant variant = placeVariant(tech, site, via);
        variant.blocker = verdict(variant);
        site.variants.push_back(std::move(variant));
      }

      auto price = [&](size_t from) {
        for (size_t v = from; v < site.variants.size(); ++v) {
          Variant& variant = site.variants[v];
          if (!variant.blocker.empty()) continue;
          const ViaDef& def = viaOf(tech, variant);
          for (int layer : {def.bottomLayer, def.topLayer}) {
            double added = window.added(site, variant, layer);
            variant.addedCa[layer] = added;
            variant.caTotal += added;
            if (added > 1e-6) variant.addsCoupling = true;
          }
          variant.excessArea = excessArea(tech, index, site, variant);
        }
      };
      price(0);

      // Defined vias are drawn only where the technology's own leave few choices, or where each of them spends a
      // budget, which bounds the run time on large blocks. They are drawn only for an unturned via, since their
      // shapes are given about an unturned origin.
      int legalOwn = 0;
      bool spends = !settings.budget.empty();
      for (const Variant& variant : site.variants) {
        if (!variant.blocker.empty()) continue;
        ++legalOwn;
        spends = spends && std::any_of(variant.addedCa.begin(), variant.addedCa.end(), [&](const auto& entry) {
                   return settings.budget.count(entry.first) && entry.second > 1e-6;
                 });
      }
      if (settings.definedVias && (legalOwn < settings.definedBelow || spends) &&
          net.vias[size_t(site.viaIndex)].orient == Orient::N) {
        size_t from = site.variants.size();
        for (Variant& variant : definedVariants(tech, index, site, settings, verdict))
          site.variants.push_back(std::move(variant));
        price(from);
      }

      // Charges of each swap that adds coupling
      if (!budgets) continue;
      for (Variant& variant : site.variants) {
        if (!variant.blocker.empty() || !variant.addsCoupling) continue;
        if (budgeted(net.name)) {
          // A net that the export gives no driver for has no estimate and takes no swap that adds coupling.
          if (!settings.drive.count(net.name)) {
            variant.delayPs = INFINITY;
          } else {
            if (!tree || tree->net() != site.net) tree = std::make_unique<NetTree>(tech, design, site.net);
            variant.delayPs = estimateDelay(tech, design, index, settings, *tree, site, variant).worst;
          }
          if (variant.delayPs > 0) variant.charges.push_back({site.net, variant.delayPs});
        }
        for (const auto& [other, capacitance] : couplingByNet(tech, index, site, variant)) {
          const std::string& name = design.nets[size_t(other)].name;
          if (!budgeted(name)) continue;
          auto drive = settings.drive.find(name);
          double resistance = drive != settings.drive.end() && drive->second.resistance > 0 ? drive->second.resistance
                                                                                             : typicalResistance;
          if (resistance * capacitance > 0) variant.charges.push_back({other, resistance * capacitance});
        }
      }
    }
  };
  int threads = std::max(1, settings.threads);
  std::vector<std::thread> pool;
  for (int t = 1; t < threads; ++t) pool.emplace_back(work, t, threads);
  work(0, threads);
  for (std::thread& thread : pool) thread.join();

  // A swap whose charge to one net exceeds all that the swaps may add to it is never usable. The solver keeps the sum
  // of the swaps it takes within each allowance.
  std::map<int, double> allowance = swapAllowances(design, settings, sites);
  for (ViaSite& site : sites)
    for (int v = 0; v < int(site.variants.size()); ++v) {
      const Variant& variant = site.variants[size_t(v)];
      if (!variant.blocker.empty()) continue;
      bool fits = std::all_of(variant.charges.begin(), variant.charges.end(),
                              [&](const auto& charge) { return charge.second <= allowance.at(charge.first) + 1e-9; });
      if (fits) site.usable.push_back(v);
    }
  return sites;
}

// The swaps that each net takes together, judged against its antenna ratios. Where they carry a gate past a limit,
// the swap whose removal leaves the smallest excess is taken out, the later one on a tie, until the rest hold.
std::vector<std::pair<int, std::string>> antennaRecheck(const Technology& tech, const Design& design,
                                                        const ShapeIndex& index, const std::vector<ViaSite>& sites) {
  std::vector<std::pair<int, std::string>> dropped;
  AntennaGuard guard(tech, design);
  auto judge = [&](const std::vector<int>& chosen, int without) {
    std::vector<std::pair<const ViaSite*, const Variant*>> swaps;
    double metal = 0;
    for (int s : chosen) {
      if (s == without) continue;
      const ViaSite& site = sites[size_t(s)];
      const Variant& variant = site.variants[size_t(site.chosen)];
      swaps.push_back({&site, &variant});
      metal += excessArea(tech, index, site, variant);
    }
    return guard.judge(swaps, metal);
  };

  size_t first = 0;
  while (first < sites.size()) {
    size_t end = first;
    while (end < sites.size() && sites[end].net == sites[first].net) ++end;
    std::vector<int> chosen;
    for (size_t s = first; s < end; ++s)
      if (sites[s].chosen >= 0) chosen.push_back(int(s));
    first = end;
    if (chosen.size() < 2) continue;

    std::string reason = judge(chosen, -1);
    while (!reason.empty() && chosen.size() > 1) {
      int taken = chosen.back();
      double least = INFINITY;
      for (auto s = chosen.rbegin(); s != chosen.rend(); ++s) {
        double excess = judge(chosen, *s).empty() ? 0 : guard.excess();
        if (excess < least) {
          least = excess;
          taken = *s;
        }
      }
      dropped.push_back({taken, reason + " with the net's other swaps"});
      chosen.erase(std::find(chosen.begin(), chosen.end(), taken));
      reason = judge(chosen, -1);
    }
  }
  return dropped;
}

}  // namespace lihir::vias
