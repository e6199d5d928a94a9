#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>

#include "antenna.h"

namespace lihir {

namespace {

const char* const kJump = "jump";
const char* const kDiode = "diode";
const char* const kJumpDiode = "jump_diode";
const char* const kTwoDiodes = "two_diodes";
const char* const kTimingLost = "timing_lost";

std::string microns(const Technology& tech, Coord value) {
  char text[32];
  std::snprintf(text, sizeof text, "%.3f", tech.toMicrons(value));
  return text;
}

std::string boxText(const Technology& tech, const Rect& rect) {
  return microns(tech, rect.xlo) + "," + microns(tech, rect.ylo) + "," + microns(tech, rect.xhi) + "," +
         microns(tech, rect.yhi);
}

// CAPACITANCE AND TIMING

// fF per micron of a wire of the layer's default width
double capacitancePerMicron(const Layer& layer, const Technology& tech) {
  double width = tech.toMicrons(layer.width);
  return 1000.0 * (layer.capacitancePerSquareDist * width + 2.0 * layer.edgeCapacitance);
}

struct TimingVerdict {
  bool pass = false;
  std::string detail;
};

// A fix may spend the slack that is left after the policy margin and no more. On a net of the path list, a fix that
// slows it may spend only what is left of the net's share of its paths' budget, which it shares with the fill and the
// via swaps of the round.
TimingVerdict judgeTiming(const TimingExport& timing, const std::string& net, double addedCapFf,
                          const AntennaSettings& settings, const std::map<std::string, double>& charged) {
  TimingVerdict verdict;
  const NetTiming* record = timing.net(net);
  if (!record) {
    verdict.detail = "no timing record for the net";
    return verdict;
  }
  double setup = record->setupSlack, hold = record->holdSlack;
  auto pins = timing.pinsByNet.find(net);
  if (pins != timing.pinsByNet.end())
    for (int index : pins->second) {
      setup = std::min(setup, timing.pins[size_t(index)].setupSlack);
      hold = std::min(hold, timing.pins[size_t(index)].holdSlack);
    }
  double delay = record->driverResistance * addedCapFf / 1000.0;  // kohm x fF = ps
  auto slackText = [](double slack) {
    char text[32];
    std::snprintf(text, sizeof text, std::isinf(slack) ? "%f" : "%.4f", slack);
    return std::string(text);
  };
  char text[120];
  if (delay >= 0) {
    verdict.pass = delay <= setup - settings.policy.setupMarginNs;
    std::snprintf(text, sizeof text, "delay %+.4f ns against setup slack ", delay);
    verdict.detail = text + slackText(setup);
    std::snprintf(text, sizeof text, " ns less margin %.3f ns", settings.policy.setupMarginNs);
    verdict.detail += text;
    auto share = settings.shares.find(net);
    if (share != settings.shares.end()) {
      double left = share->second;
      for (const std::map<std::string, double>* drawn : {&settings.spent, &charged}) {
        auto found = drawn->find(net);
        if (found != drawn->end()) left -= found->second;
      }
      verdict.pass = verdict.pass && 1000.0 * delay <= std::max(0.0, left) + 1e-9;
      std::snprintf(text, sizeof text, ", %.4f ps of its path budget left", std::max(0.0, left));
      verdict.detail += text;
    }
  } else {
    verdict.pass = -delay <= hold - settings.policy.holdMarginNs;
    std::snprintf(text, sizeof text, "delay %+.4f ns against hold slack ", delay);
    verdict.detail = text + slackText(hold);
    std::snprintf(text, sizeof text, " ns less margin %.3f ns", settings.policy.holdMarginNs);
    verdict.detail += text;
  }
  return verdict;
}

double chargedPs(const TimingExport& timing, const std::string& net, double addedCapFf) {
  const NetTiming* record = timing.net(net);
  return record ? std::max(0.0, record->driverResistance * addedCapFf) : 0.0;
}

// DIODE SITES

struct DiodeSite {
  Point origin;
  Orient orient = Orient::N;
  std::vector<int> fillers;  // components replaced
  Coord gapStart = 0, gapWidth = 0;  // part of the run left for new fillers
  Coord distance = 0;
  bool takesDecap = false;
};

struct SiteSearch {
  std::vector<DiodeSite> sites;
  Rect box;
};

// OBSTACLES FOR A HOP

bool hopIsFree(const ShapeIndex& index, int net, int layer, const Rect& area) {
  bool free = true;
  index.grid.query(layer, area, [&](int id) {
    const ShapeRef& shape = index.shapes[size_t(id)];
    if (shape.net == net && shape.kind != ShapeKind::Obstruction) return;
    if (shape.kind == ShapeKind::Fill) return;
    if (shape.rect.overlaps(area)) free = false;
  });
  return free;
}

int singleCutVia(const Technology& tech, int cutLayer) {
  int fallback = -1;
  for (size_t i = 0; i < tech.vias.size(); ++i) {
    const ViaDef& via = tech.vias[i];
    if (via.cutLayer != cutLayer || via.cutCount() != 1) continue;
    if (via.isDefault) return int(i);
    if (fallback < 0) fallback = int(i);
  }
  return fallback;
}

struct Hop {
  int segment = -1;  // index of the net's segment that is split
  Point start, end;  // centre line of the hop
  int lower = -1, upper = -1, via = -1;
  Coord distance = 0;  // from the gate
};

Rect centreLineRect(Point a, Point b, Coord width) {
  Coord half = width / 2;
  return {std::min(a.x, b.x) - half, std::min(a.y, b.y) - half, std::max(a.x, b.x) + (width - half),
          std::max(a.y, b.y) + (width - half)};
}

// The net's geometry with one segment broken and carried over the hop on the layer above
NetGeometry withHop(const Technology& tech, const Design& design, const NetGeometry& geometry, const Hop& hop) {
  NetGeometry result = geometry;
  const Segment& segment = design.nets[size_t(geometry.net)].segments[size_t(hop.segment)];
  result.shapes[size_t(hop.segment)].rect = {};
  Segment first = segment, second = segment;
  bool forward = (segment.to.x - segment.from.x) + (segment.to.y - segment.from.y) > 0;
  Point near = forward ? segment.from : segment.to;
  Point far = forward ? segment.to : segment.from;
  first.from = near;
  first.to = hop.start;
  second.from = hop.end;
  second.to = far;
  result.shapes.push_back({segment.layer, first.rect()});
  result.shapes.push_back({segment.layer, second.rect()});
  const ViaDef& via = tech.vias[size_t(hop.via)];
  for (Point at : {hop.start, hop.end})
    for (const ViaShape& shape : via.shapes) result.shapes.push_back({shape.layer, shape.rect.shifted(at.x, at.y)});
  result.shapes.push_back({hop.upper, centreLineRect(hop.start, hop.end, tech.layers[size_t(hop.upper)].width)});
  return result;
}

// The diode's diffusion joins the gate's own pin, which is where the router is asked to connect it
NetGeometry withDiodes(const NetGeometry& geometry, int gateTerminal, double diffArea, int count) {
  NetGeometry result = geometry;
  for (int i = 0; i < count; ++i) {
    AntennaTerminal diode;
    diode.pin = "diode";
    diode.diffArea = diffArea;
    diode.shapes = geometry.terminals[size_t(gateTerminal)].shapes;
    result.terminals.push_back(diode);
  }
  return result;
}

bool pinFixed(const Technology& tech, const Design& design, const GateTable* gates, const NetGeometry& geometry,
              int terminal, int netViolationsBefore) {
  std::vector<AntennaPinCheck> checks = evaluatePins(tech, design, gates, geometry);
  int violations = 0;
  bool fixed = true;
  for (const AntennaPinCheck& check : checks) {
    if (!check.violated()) continue;
    ++violations;
    if (check.terminal == terminal) fixed = false;
  }
  return fixed && violations < netViolationsBefore + 1;
}

// The kit's deck sums a ratio for every layer, so a deck violation may be lifted on any metal that adds to its
// sum, the largest share first. The LEF model asks for the violated layer itself.
std::vector<int> hopLayers(const Technology& tech, const AntennaPinCheck& pin, const AntennaLayerCheck& worst) {
  if (worst.rule.empty()) return {worst.layer};
  std::vector<const AntennaLayerCheck*> shares;
  for (const AntennaLayerCheck& layer : pin.layers)
    if (!layer.rule.empty() && layer.layer <= worst.layer && layer.partial > 0 &&
        tech.layers[size_t(layer.layer)].type == LayerType::Routing)
      shares.push_back(&layer);
  std::stable_sort(shares.begin(), shares.end(),
                   [](const AntennaLayerCheck* a, const AntennaLayerCheck* b) { return a->partial > b->partial; });
  std::vector<int> layers;
  for (const AntennaLayerCheck* layer : shares) layers.push_back(layer->layer);
  return layers;
}

Coord gcellFromDef(const Design& design) {
  for (const Statement& statement : design.statements) {
    const std::string& text = statement.text;
    size_t at = text.find_first_not_of(" \t\r\n");
    if (at == std::string::npos || text.compare(at, 9, "GCELLGRID") != 0) continue;
    std::istringstream words(text.substr(at));
    std::string word, axis;
    long long start = 0, count = 0, step = 0;
    words >> word >> axis >> start >> word >> count >> word >> step;
    if (step > 0 && count > 2) return Coord(step);
  }
  return 0;
}

Point pinCentre(const AntennaTerminal& terminal) {
  if (terminal.shapes.empty()) return {};
  Rect box = terminal.shapes.front().rect;
  for (const FillShape& shape : terminal.shapes)
    box = {std::min(box.xlo, shape.rect.xlo), std::min(box.ylo, shape.rect.ylo), std::max(box.xhi, shape.rect.xhi),
           std::max(box.yhi, shape.rect.yhi)};
  return {(box.xlo + box.xhi) / 2, (box.ylo + box.yhi) / 2};
}

Coord manhattan(Point a, Point b) { return std::llabs(a.x - b.x) + std::llabs(a.y - b.y); }

// GUIDES

Coord snapDown(Coord value, Coord origin, Coord step) {
  Coord offset = value - origin;
  Coord cells = offset >= 0 ? offset / step : -((-offset + step - 1) / step);
  return origin + cells * step;
}

Rect snapOut(const Rect& rect, const Rect& die, Coord step) {
  Rect result{snapDown(rect.xlo, die.xlo, step), snapDown(rect.ylo, die.ylo, step),
              snapDown(rect.xhi - 1, die.xlo, step) + step, snapDown(rect.yhi - 1, die.ylo, step) + step};
  return result.intersection(die).empty() ? result : result.intersection(die);
}

std::vector<Rect> subtract(const Rect& box, const Rect& hole) {
  if (!box.overlaps(hole)) return {box};
  std::vector<Rect> pieces;
  if (box.xlo < hole.xlo) pieces.push_back({box.xlo, box.ylo, hole.xlo, box.yhi});
  if (hole.xhi < box.xhi) pieces.push_back({hole.xhi, box.ylo, box.xhi, box.yhi});
  Coord xlo = std::max(box.xlo, hole.xlo), xhi = std::min(box.xhi, hole.xhi);
  if (box.ylo < hole.ylo) pieces.push_back({xlo, box.ylo, xhi, hole.ylo});
  if (hole.yhi < box.yhi) pieces.push_back({xlo, hole.yhi, xhi, box.yhi});
  return pieces;
}

}  // namespace

// PLANNER

namespace {

struct Planner {
  const Technology& tech;
  const Design& design;
  const TimingExport& timing;
  const AntennaSettings& settings;
  ShapeIndex index;
  Coord gcell = 0;
  int diodeMacro = -1;
  double diodeDiffArea = 0;
  std::set<int> fillerMacros, decapMacros;
  std::set<int> usedComponents;  // fillers already given away this round
  std::set<std::string> usedNames;
  int diodeCount = 0, fillerCount = 0;
  AntennaPlan plan;

  Planner(const Technology& t, const Design& d, const TimingExport& tm, const AntennaSettings& s)
      : tech(t), design(d), timing(tm), settings(s) {
    index.build(tech, design);
    gcell = settings.gcellSize > 0 ? settings.gcellSize : gcellFromDef(design);
    if (gcell <= 0) {
      int metal2 = tech.routingLayer(2);
      gcell = 15 * (metal2 >= 0 ? tech.layers[size_t(metal2)].pitch : tech.toDbu(0.48));
    }
    auto found = tech.macroByName.find(settings.policy.diodeCell);
    if (found == tech.macroByName.end()) throw InputError("diode cell " + settings.policy.diodeCell + " is not in the LEF");
    diodeMacro = found->second;
    const Macro& diode = tech.macros[size_t(diodeMacro)];
    int pin = diode.pinIndex(settings.diodePin);
    if (pin < 0) throw InputError("diode cell " + settings.policy.diodeCell + " has no pin " + settings.diodePin);
    diodeDiffArea = diode.pins[size_t(pin)].antennaDiffArea;
    if (diodeDiffArea <= 0) throw InputError("diode cell " + settings.policy.diodeCell + " pin has no ANTENNADIFFAREA");
    for (const std::string& name : settings.policy.fillerCells) {
      auto filler = tech.macroByName.find(name);
      if (filler == tech.macroByName.end()) throw InputError("filler cell " + name + " is not in the LEF");
      fillerMacros.insert(filler->second);
    }
    for (const std::string& name : settings.policy.decapCells) {
      auto decap = tech.macroByName.find(name);
      if (decap == tech.macroByName.end()) throw InputError("decap cell " + name + " is not in the LEF");
      decapMacros.insert(decap->second);
    }
    for (const Component& component : design.components) usedNames.insert(component.name);
  }

  std::string freshName(const std::string& stem, int& counter) {
    std::string name;
    do {
      name = stem + std::to_string(settings.round) + "_" + std::to_string(counter++);
    } while (usedNames.count(name));
    usedNames.insert(name);
    return name;
  }

  // SITE SEARCH

  SiteSearch findSites(Point gate, int wanted, Coord extraReach = 0) {
    SiteSearch search;
    Coord reach = tech.toDbu(settings.diodeReachMicrons) + extraReach;
    search.box = {gate.x - reach, gate.y - reach, gate.x + reach, gate.y + reach};
    const Macro& diode = tech.macros[size_t(diodeMacro)];

    // fillers in the box, by row, left to right
    std::map<std::pair<Coord, int>, std::vector<int>> rows;
    for (size_t i = 0; i < design.components.size(); ++i) {
      const Component& component = design.components[i];
      bool spare = fillerMacros.count(component.macro) || decapMacros.count(component.macro);
      if (!spare || usedComponents.count(int(i))) continue;
      if (component.status == PlacementStatus::Unplaced) continue;
      if (settings.policy.dontTouchCells.count(component.name)) continue;
      Rect bounds = component.bounds(tech);
      if (!bounds.overlaps(search.box)) continue;
      rows[{bounds.ylo, int(component.orient)}].push_back(int(i));
    }

    std::vector<DiodeSite> candidates;
    for (auto& [key, members] : rows) {
      std::sort(members.begin(), members.end(), [&](int a, int b) {
        return design.components[size_t(a)].origin.x < design.components[size_t(b)].origin.x;
      });
      for (size_t first = 0; first < members.size(); ++first) {
        Rect start = design.components[size_t(members[first])].bounds(tech);
        Coord right = start.xhi;
        std::vector<int> taken{members[first]};
        size_t next = first + 1;
        while (right - start.xlo < diode.width && next < members.size()) {
          Rect bounds = design.components[size_t(members[next])].bounds(tech);
          if (bounds.xlo != right) break;
          right = bounds.xhi;
          taken.push_back(members[next]);
          ++next;
        }
        if (right - start.xlo < diode.width) continue;
        Rect place{start.xlo, start.ylo, start.xlo + diode.width, start.ylo + diode.height};
        if (!search.box.contains(place) || !onSiteGrid(place) || !placementIsFree(place, taken)) continue;
        DiodeSite site;
        site.origin = {place.xlo, place.ylo};
        site.orient = Orient(key.second);
        site.fillers = taken;
        site.gapStart = place.xhi;
        site.gapWidth = right - place.xhi;
        site.distance = manhattan(gate, {(place.xlo + place.xhi) / 2, (place.ylo + place.yhi) / 2});
        for (int member : taken) site.takesDecap = site.takesDecap || decapMacros.count(design.components[size_t(member)].macro);
        candidates.push_back(site);
      }
    }
    // Decaps give up their capacitance, so a run of plain fillers is taken first
    std::sort(candidates.begin(), candidates.end(), [](const DiodeSite& a, const DiodeSite& b) {
      if (a.takesDecap != b.takesDecap) return b.takesDecap;
      if (a.gapWidth != b.gapWidth) return a.gapWidth < b.gapWidth;
      if (a.distance != b.distance) return a.distance < b.distance;
      return a.origin.x != b.origin.x ? a.origin.x < b.origin.x : a.origin.y < b.origin.y;
    });

    // two diodes never share a filler
    std::set<int> taken;
    for (const DiodeSite& site : candidates) {
      bool clash = false;
      for (int filler : site.fillers) clash = clash || taken.count(filler);
      if (clash) continue;
      taken.insert(site.fillers.begin(), site.fillers.end());
      search.sites.push_back(site);
      if (int(search.sites.size()) == wanted) break;
    }
    return search;
  }

  // The diode and the fillers behind it take the sites of a row, whatever the cells they replace sat on
  bool onSiteGrid(const Rect& place) {
    for (const Row& row : design.rows) {
      if (row.origin.y != place.ylo || row.stepX <= 0) continue;
      Coord offset = place.xlo - row.origin.x;
      if (offset >= 0 && offset % row.stepX == 0 && place.xhi <= row.origin.x + row.stepX * row.countX) return true;
    }
    return false;
  }

  bool placementIsFree(const Rect& place, const std::vector<int>& replaced) {
    for (size_t i = 0; i < design.components.size(); ++i) {
      const Component& component = design.components[i];
      if (component.status == PlacementStatus::Unplaced || component.macro < 0) continue;
      if (std::find(replaced.begin(), replaced.end(), int(i)) != replaced.end()) continue;
      if (component.bounds(tech).overlaps(place)) return false;
    }
    for (const Blockage& blockage : design.blockages)
      if (blockage.layer < 0 && blockage.rect.overlaps(place)) return false;
    for (const PlannedDiode& planned : plan.diodes) {
      const Macro& diode = tech.macros[size_t(diodeMacro)];
      Rect other{planned.component.origin.x, planned.component.origin.y, planned.component.origin.x + diode.width,
                 planned.component.origin.y + diode.height};
      if (other.overlaps(place)) return false;
    }
    return true;
  }

  // HOP SEARCH

  std::vector<Hop> findHops(const NetGeometry& geometry, int gateTerminal, int layer, std::string& reason) {
    std::vector<Hop> hops;
    const Layer& lower = tech.layers[size_t(layer)];
    if (lower.type != LayerType::Routing) {
      reason = "violation on cut layer " + lower.name;
      return hops;
    }
    int upper = tech.routingLayer(lower.routingLevel + 1);
    int cut = tech.cutLayerBetween(layer);
    int via = cut >= 0 ? singleCutVia(tech, cut) : -1;
    if (upper < 0 || via < 0) {
      reason = "no layer above " + lower.name;
      return hops;
    }
    Coord length = Coord(settings.jumpGcells * double(gcell));
    Coord margin = gcell;
    Point gate = pinCentre(geometry.terminals[size_t(gateTerminal)]);
    const Net& net = design.nets[size_t(geometry.net)];
    Coord upperWidth = tech.layers[size_t(upper)].width;
    Coord upperSpacing = tech.layers[size_t(upper)].minSpacing;
    int longEnough = 0;
    for (size_t s = 0; s < net.segments.size(); ++s) {
      const Segment& segment = net.segments[s];
      if (segment.layer != layer || segment.patch || segment.from == segment.to) continue;
      if (geometry.shapes[s].rect.empty()) continue;  // already broken for another pin
      Coord run = manhattan(segment.from, segment.to);
      if (run < length + 2 * margin) continue;
      ++longEnough;
      bool forward = (segment.to.x - segment.from.x) + (segment.to.y - segment.from.y) > 0;
      Point near = forward ? segment.from : segment.to;
      Coord dx = segment.from.x == segment.to.x ? 0 : 1, dy = 1 - dx;
      std::vector<Coord> offsets{margin, run - margin - length, (run - length) / 2};
      for (Coord offset : offsets) {
        Hop hop;
        hop.segment = int(s);
        hop.start = {near.x + dx * offset, near.y + dy * offset};
        hop.end = {hop.start.x + dx * length, hop.start.y + dy * length};
        hop.lower = layer;
        hop.upper = upper;
        hop.via = via;
        hop.distance = std::min(manhattan(gate, hop.start), manhattan(gate, hop.end));
        Rect corridor = centreLineRect(hop.start, hop.end, upperWidth).bloated(upperSpacing);
        const ViaDef& definition = tech.vias[size_t(via)];
        bool free = hopIsFree(index, geometry.net, upper, corridor);
        for (const Blockage& blockage : design.blockages)
          free = free && !(blockage.layer == upper && blockage.rect.overlaps(corridor));
        for (Point at : {hop.start, hop.end}) {
          Rect pad = definition.bounds(upper).shifted(at.x, at.y).bloated(upperSpacing);
          free = free && hopIsFree(index, geometry.net, upper, pad);
        }
        if (free) hops.push_back(hop);
      }
    }
    if (hops.empty())
      reason = longEnough == 0 ? "no run on " + lower.name + " longer than " + microns(tech, length + 2 * margin) + " um"
                               : "hop corridor on " + tech.layers[size_t(upper)].name + " is taken";
    std::sort(hops.begin(), hops.end(), [](const Hop& a, const Hop& b) {
      if (a.distance != b.distance) return a.distance < b.distance;
      return a.segment < b.segment;
    });
    return hops;
  }

  double hopCapacitance(const Hop& hop) {
    double length = tech.toMicrons(manhattan(hop.start, hop.end));
    return length * (capacitancePerMicron(tech.layers[size_t(hop.upper)], tech) -
                     capacitancePerMicron(tech.layers[size_t(hop.lower)], tech));
  }

  double diodeCapacitance(Point gate, const DiodeSite& site) {
    const Macro& diode = tech.macros[size_t(diodeMacro)];
    Point centre{site.origin.x + diode.width / 2, site.origin.y + diode.height / 2};
    int metal2 = tech.routingLayer(2);
    double wire = metal2 >= 0 ? capacitancePerMicron(tech.layers[size_t(metal2)], tech) : 0;
    return settings.diodePinCapFf + tech.toMicrons(manhattan(gate, centre)) * wire;
  }

  // RECORDING

  void addDiode(const std::string& netName, const Component& gate, const std::string& gatePin, const DiodeSite& site) {
    PlannedDiode diode;
    diode.net = netName;
    diode.gateInstance = gate.name;
    diode.gatePin = gatePin;
    diode.component.name = freshName("lihir_antenna_", diodeCount);
    diode.component.macro = settings.policy.diodeCell;
    diode.component.origin = site.origin;
    diode.component.orient = site.orient;
    diode.component.connections.push_back({settings.diodePin, netName});
    for (int filler : site.fillers) {
      diode.replacedFillers.push_back(design.components[size_t(filler)].name);
      usedComponents.insert(filler);
      plan.patch.removedComponents.push_back(design.components[size_t(filler)].name);
    }

    // close the row behind the diode with the widest fillers that fit
    std::vector<std::pair<Coord, std::string>> widths;
    for (int macro : fillerMacros) widths.push_back({tech.macros[size_t(macro)].width, tech.macros[size_t(macro)].name});
    std::sort(widths.rbegin(), widths.rend());
    Coord x = site.gapStart, left = site.gapWidth;
    for (const auto& [width, name] : widths)
      while (width > 0 && left >= width) {
        NewComponent filler;
        filler.name = freshName("lihir_fill_", fillerCount);
        filler.macro = name;
        filler.origin = {x, site.origin.y};
        filler.orient = site.orient;
        diode.gapFillers.push_back(filler);
        plan.patch.addedComponents.push_back(filler);
        x += width;
        left -= width;
      }
    plan.patch.addedComponents.push_back(diode.component);
    plan.diodes.push_back(diode);
  }

  void addJump(const NetGeometry& geometry, const Component& gate, const std::string& gatePin, const Hop& hop) {
    PlannedJump jump;
    jump.net = design.nets[size_t(geometry.net)].name;
    jump.gateInstance = gate.name;
    jump.gatePin = gatePin;
    jump.fromLayer = tech.layers[size_t(hop.lower)].name;
    jump.toLayer = tech.layers[size_t(hop.upper)].name;
    jump.hop.push_back({hop.upper, snapOut(centreLineRect(hop.start, hop.end, tech.layers[size_t(hop.upper)].width),
                                           design.dieArea, gcell)});
    plan.jumps.push_back(jump);
    hopsByNet[geometry.net].push_back(hop);
  }

  std::map<int, std::vector<Hop>> hopsByNet;

  // Guides of a jump net: its present routing snapped to global-route cells, with every hop's gap taken out of
  // the lower layer and the hop added on the upper one
  void buildGuides(int netIndex) {
    const Net& net = design.nets[size_t(netIndex)];
    NetGeometry geometry = netGeometry(tech, design, netIndex);
    std::vector<FillShape> boxes;
    for (const FillShape& shape : geometry.shapes)
      if (!shape.rect.empty() && tech.layers[size_t(shape.layer)].type == LayerType::Routing)
        boxes.push_back({shape.layer, snapOut(shape.rect, design.dieArea, gcell)});
    for (const AntennaTerminal& terminal : geometry.terminals)
      for (const FillShape& shape : terminal.shapes) boxes.push_back({shape.layer, snapOut(shape.rect, design.dieArea, gcell)});
    for (const Hop& hop : hopsByNet[netIndex]) {
      Rect line = centreLineRect(hop.start, hop.end, 1);
      Rect outer = snapOut(line, design.dieArea, gcell);
      bool vertical = hop.start.x == hop.end.x;
      // only the whole cells strictly inside the hop are kept off the lower layer
      Rect gap = outer;
      if (vertical) {
        gap.ylo = snapDown(std::min(hop.start.y, hop.end.y), design.dieArea.ylo, gcell) + gcell;
        gap.yhi = snapDown(std::max(hop.start.y, hop.end.y), design.dieArea.ylo, gcell);
      } else {
        gap.xlo = snapDown(std::min(hop.start.x, hop.end.x), design.dieArea.xlo, gcell) + gcell;
        gap.xhi = snapDown(std::max(hop.start.x, hop.end.x), design.dieArea.xlo, gcell);
      }
      if (!gap.empty()) {
        std::vector<FillShape> kept;
        for (const FillShape& box : boxes) {
          if (box.layer != hop.lower) {
            kept.push_back(box);
            continue;
          }
          for (const Rect& piece : subtract(box.rect, gap)) kept.push_back({box.layer, piece});
        }
        boxes = std::move(kept);
      }
      boxes.push_back({hop.upper, outer});
    }
    std::sort(boxes.begin(), boxes.end(), [](const FillShape& a, const FillShape& b) {
      if (a.layer != b.layer) return a.layer < b.layer;
      if (a.rect.xlo != b.rect.xlo) return a.rect.xlo < b.rect.xlo;
      if (a.rect.ylo != b.rect.ylo) return a.rect.ylo < b.rect.ylo;
      if (a.rect.xhi != b.rect.xhi) return a.rect.xhi < b.rect.xhi;
      return a.rect.yhi < b.rect.yhi;
    });
    boxes.erase(std::unique(boxes.begin(), boxes.end(),
                            [](const FillShape& a, const FillShape& b) { return a.layer == b.layer && a.rect == b.rect; }),
                boxes.end());
    plan.guides[net.name] = boxes;
  }
};

// MACRO INPUTS

const int kMacroReachSteps = 4;
const char* const kMacroInput = "macro input";

bool isMacroInput(const AntennaAttempt& attempt) { return attempt.detail.compare(0, 11, kMacroInput) == 0; }

bool isDiodeMaster(const Technology& tech, const AntennaSettings& settings, int macro) {
  if (macro < 0) return false;
  const Macro& master = tech.macros[size_t(macro)];
  return master.name == settings.policy.diodeCell || master.macroClass == "CORE ANTENNACELL";
}

// A block is ringed by a halo without rows, so the diode search of its pins starts at the nearest row
Coord rowDistance(const Technology& tech, const Design& design, Point at) {
  Coord best = -1;
  for (const Row& row : design.rows) {
    Coord height = 0;
    for (const Site& site : tech.sites)
      if (site.name == row.site) height = site.height;
    Coord xhi = row.origin.x + row.stepX * std::max(row.countX, 1);
    Coord yhi = row.origin.y + std::max(height, row.stepY * std::max(row.countY, 1));
    Coord dx = std::max<Coord>({0, row.origin.x - at.x, at.x - xhi});
    Coord dy = std::max<Coord>({0, row.origin.y - at.y, at.y - yhi});
    Coord distance = std::max(dx, dy);
    if (best < 0 || distance < best) best = distance;
  }
  return std::max<Coord>(best, 0);
}

// The kit's strict deck does not take the gate areas of a block's LEF and checks the gates inside it, so the policy
// may ask for one diode on every block input net whatever our own check finds
void protectMacroInputs(Planner& planner) {
  const Technology& tech = planner.tech;
  const Design& design = planner.design;
  const AntennaSettings& settings = planner.settings;
  AntennaPlan& plan = planner.plan;

  std::set<int> covered;
  std::map<std::pair<int, std::string>, int> netOfPin;
  for (size_t n = 0; n < design.nets.size(); ++n)
    for (const NetPin& netPin : design.nets[n].pins) {
      if (netPin.component < 0) continue;
      netOfPin[{netPin.component, netPin.pin}] = int(n);
      if (isDiodeMaster(tech, settings, design.components[size_t(netPin.component)].macro)) covered.insert(int(n));
    }
  for (const PlannedDiode& diode : plan.diodes) covered.insert(design.net(diode.net));

  std::vector<int> blocks;
  for (size_t i = 0; i < design.components.size(); ++i) {
    const Component& component = design.components[i];
    if (component.macro >= 0 && component.status != PlacementStatus::Unplaced &&
        tech.macros[size_t(component.macro)].isBlock())
      blocks.push_back(int(i));
  }
  std::sort(blocks.begin(), blocks.end(), [&](int a, int b) {
    return design.components[size_t(a)].name < design.components[size_t(b)].name;
  });

  for (int block : blocks) {
    const Component& component = design.components[size_t(block)];
    std::vector<MacroPin> pins = tech.macros[size_t(component.macro)].pins;
    std::sort(pins.begin(), pins.end(), [](const MacroPin& a, const MacroPin& b) { return a.name < b.name; });
    for (const MacroPin& macroPin : pins) {
      if (macroPin.direction != "INPUT" || macroPin.use == PinUse::Power || macroPin.use == PinUse::Ground) continue;
      auto found = netOfPin.find({block, macroPin.name});
      if (found == netOfPin.end() || covered.count(found->second)) continue;
      const Net& net = design.nets[size_t(found->second)];
      if (net.special || net.isSupply()) continue;

      std::string pin = pinName(design, block, macroPin.name);
      int topLayer = -1;
      for (const PinShape& shape : macroPin.shapes)
        if (shape.layer >= 0 && tech.layers[size_t(shape.layer)].type == LayerType::Routing)
          topLayer = std::max(topLayer, shape.layer);
      std::string layerName = topLayer >= 0 ? tech.layers[size_t(topLayer)].name : "-";
      const NetTiming* netTiming = planner.timing.net(net.name);
      bool clock = net.use == NetUse::Clock || (netTiming && netTiming->clock);
      bool dontTouch = settings.policy.dontTouchNets.count(net.name) || (netTiming && netTiming->dontTouch);
      if (clock || dontTouch) {
        plan.unfixed.push_back(
            {net.name, pin, layerName, clock ? "clock_net" : "dont_touch", "macro input left without a diode"});
        continue;
      }

      // A diode that the reroute lost in two rounds is not planned again, as for any diode repair, and one that
      // timing took back is not planned again at all
      int lost = 0;
      std::string timingLost;
      for (const AntennaAttempt& attempt : plan.attempts) {
        if (attempt.net != net.name || attempt.pin != pin || !isMacroInput(attempt)) continue;
        if (attempt.outcome == "still_violating") ++lost;
        if (attempt.outcome == kTimingLost)
          timingLost = "round " + std::to_string(attempt.round) + ": " + attempt.detail;
      }
      if (!timingLost.empty()) {
        plan.unfixed.push_back({net.name, pin, layerName, "all_repairs_failed",
                                "macro input; diode taken back for timing in " + timingLost});
        continue;
      }
      if (lost >= 2) {
        plan.unfixed.push_back(
            {net.name, pin, layerName, "all_repairs_failed",
             "macro input; diode planned in two rounds and still not in the layout; a jump does not apply"});
        continue;
      }

      auto fail = [&](const std::string& outcome, const std::string& detail) {
        plan.attempts.push_back({settings.round, net.name, pin, layerName, kDiode, outcome, "macro input; " + detail});
        plan.unfixed.push_back({net.name, pin, layerName, "all_repairs_failed",
                                "macro input; diode " + outcome + " in round " + std::to_string(settings.round) + ": " +
                                    detail + "; a jump does not apply"});
      };
      NetGeometry geometry = netGeometry(tech, design, found->second);
      const AntennaTerminal* terminal = nullptr;
      for (const AntennaTerminal& candidate : geometry.terminals)
        if (candidate.component == block && candidate.pin == macroPin.name) terminal = &candidate;
      if (!terminal || terminal->shapes.empty()) {
        fail("no_site", "the pin has no shape on a routing layer");
        continue;
      }
      Point centre = pinCentre(*terminal);
      // The box grows by the diode reach at a time, so that the pins along a block edge share the rows behind it
      SiteSearch sites;
      Coord halo = rowDistance(tech, design, centre);
      for (int step = 0; step < kMacroReachSteps && sites.sites.empty(); ++step)
        sites = planner.findSites(centre, 1, halo + step * tech.toDbu(settings.diodeReachMicrons));
      if (sites.sites.empty()) {
        fail("no_site", "found 0 of 1 free filler or decap runs in box " + boxText(tech, sites.box));
        continue;
      }
      const DiodeSite& site = sites.sites.front();
      double addedCap = planner.diodeCapacitance(centre, site);
      TimingVerdict verdict = judgeTiming(planner.timing, net.name, addedCap, settings, plan.charges);
      if (!verdict.pass) {
        fail("timing", verdict.detail);
        continue;
      }
      plan.charges[net.name] += chargedPs(planner.timing, net.name, addedCap);
      planner.addDiode(net.name, component, macroPin.name, site);
      std::string detail = std::string(kMacroInput) + "; " + verdict.detail + "; diode " +
                           plan.diodes.back().component.name + " at " + microns(tech, site.origin.x) + "," +
                           microns(tech, site.origin.y);
      plan.attempts.push_back({settings.round, net.name, pin, layerName, kDiode, "planned", detail});
      covered.insert(found->second);
    }
  }
}

struct History {
  int routeFailures = 0;
  int stillViolating = 0;
  std::string terminal;  // the recorded failure that ends this kind
  std::string lastOutcome;
  int timingRound = 0;  // the round of a repair that timing took back
  std::string timingDetail;
};

// A jump is drawn by rerouting the whole net, while a diode is joined by a branch and the net keeps its wiring
bool redrawsNet(const std::string& kind) { return kind == kJump || kind == kJumpDiode; }

}  // namespace

AntennaPlan planAntennaRepairs(const Technology& tech, const Design& design, const std::vector<AntennaNetCheck>& checks,
                               const TimingExport& timing, const AntennaSettings& settings,
                               const std::vector<AntennaAttempt>& history) {
  Planner planner(tech, design, timing, settings);
  AntennaPlan& plan = planner.plan;

  // OUTCOMES OF EARLIER ROUNDS
  std::set<std::pair<std::string, std::string>> violating;
  for (const AntennaNetCheck& net : checks)
    for (const AntennaPinCheck& pin : net.pins)
      if (pin.violated()) violating.insert({design.nets[size_t(net.net)].name, pinName(design, pin.component, pin.pin)});
  // A diode given to a block input never clears a violation of ours, so it counts as fixed once it is in the layout
  std::set<std::string> diodeNets;
  for (const Net& net : design.nets)
    for (const NetPin& netPin : net.pins)
      if (netPin.component >= 0 && isDiodeMaster(tech, settings, design.components[size_t(netPin.component)].macro))
        diodeNets.insert(net.name);
  for (AntennaAttempt attempt : history) {
    if (attempt.round >= settings.round) continue;  // a rerun of this round starts again
    if (attempt.outcome == "planned") {
      bool still = isMacroInput(attempt) ? diodeNets.count(attempt.net) == 0
                                         : violating.count({attempt.net, attempt.pin}) > 0;
      attempt.outcome = !still ? "fixed" : attempt.kind == kJump ? "route_failed" : "still_violating";
      attempt.detail = std::string(isMacroInput(attempt) ? "macro input; " : "") + "checked in round " +
                       std::to_string(settings.round);
    }
    plan.attempts.push_back(attempt);
  }

  for (const AntennaNetCheck& netCheck : checks) {
    if (!netCheck.violated()) continue;
    const Net& net = design.nets[size_t(netCheck.net)];
    const NetTiming* netTiming = timing.net(net.name);
    bool clock = net.use == NetUse::Clock || (netTiming && netTiming->clock);
    bool dontTouch = settings.policy.dontTouchNets.count(net.name) || (netTiming && netTiming->dontTouch);
    NetGeometry geometry = netGeometry(tech, design, netCheck.net);
    bool netEdited = false;

    for (const AntennaPinCheck& pinCheck : netCheck.pins) {
      if (!pinCheck.violated()) continue;
      std::string pin = pinName(design, pinCheck.component, pinCheck.pin);
      const AntennaLayerCheck* worst = pinCheck.worst();
      std::string layerName = tech.layers[size_t(worst->layer)].name;
      if (clock || dontTouch) {
        char evidence[160];
        std::snprintf(evidence, sizeof evidence, "ratio %.2f limit %.2f", worst->ratio(), worst->limit());
        plan.unfixed.push_back({net.name, pin, layerName, clock ? "clock_net" : "dont_touch", evidence});
        continue;
      }

      // an edit made for another pin of this net may already have fixed this one
      std::vector<AntennaPinCheck> now = evaluatePins(tech, design, settings.gates, geometry);
      int violationsNow = 0;
      bool stillViolated = false;
      for (const AntennaPinCheck& check : now) {
        if (!check.violated()) continue;
        ++violationsNow;
        stillViolated = stillViolated || check.terminal == pinCheck.terminal;
      }
      if (!stillViolated) continue;

      // Room, sites and slack change between rounds, so only failures in the router end a repair kind for good
      std::map<std::string, History> past;
      for (const AntennaAttempt& attempt : plan.attempts) {
        if (attempt.net != net.name || attempt.pin != pin) continue;
        History& record = past[attempt.kind];
        record.lastOutcome = attempt.outcome;
        if (attempt.outcome == "route_failed") ++record.routeFailures;
        if (attempt.outcome == "still_violating") ++record.stillViolating;
        if (attempt.outcome == kTimingLost) {
          record.timingRound = attempt.round;
          record.timingDetail = attempt.detail;
        }
        if (record.routeFailures >= 2) record.terminal = "route failed in two rounds";
        if (record.stillViolating >= 2) record.terminal = "still violating after two rounds";
      }

      // A repair that timing took back is not planned again in a form that has the same cause. Every jump draws
      // the net again and can move it away from the neighbours that lost slack, and every diode adds its load
      // through a branch, so a loss closes the repairs of its own form and leaves the other.
      for (const char* lostKind : {kJump, kDiode, kJumpDiode, kTwoDiodes}) {
        const History lost = past[lostKind];
        if (!lost.timingRound) continue;
        std::string round = "round " + std::to_string(lost.timingRound);
        for (const char* kind : {kJump, kDiode, kJumpDiode, kTwoDiodes}) {
          if (redrawsNet(kind) != redrawsNet(lostKind) || !past[kind].terminal.empty()) continue;
          past[kind].terminal = kind == std::string(lostKind)
                                    ? "taken back for timing in " + round + ": " + lost.timingDetail
                                    : "not tried after the " + std::string(lostKind) + " of " + round +
                                          " was taken back for timing";
        }
      }

      // cheapest first, but a jump that the router could not draw gives way to a diode in the same round
      std::vector<std::string> order{kJump, kDiode, kJumpDiode, kTwoDiodes};
      if (past[kJump].lastOutcome == "route_failed") order = {kDiode, kJump, kJumpDiode, kTwoDiodes};

      const Component& gate = design.components[size_t(pinCheck.component)];
      Point gateCentre = pinCentre(geometry.terminals[size_t(pinCheck.terminal)]);
      bool planned = false;
      std::map<std::string, std::string> failures;
      auto fail = [&](const std::string& kind, const std::string& outcome, const std::string& detail) {
        plan.attempts.push_back({settings.round, net.name, pin, layerName, kind, outcome, detail});
        failures[kind] = outcome + " in round " + std::to_string(settings.round) + ": " + detail;
      };

      for (const std::string& kind : order) {
        if (!past[kind].terminal.empty()) {
          failures[kind] = past[kind].terminal;
          continue;
        }
        bool wantsHop = kind == kJump || kind == kJumpDiode;
        int diodes = kind == kDiode || kind == kJumpDiode ? 1 : kind == kTwoDiodes ? 2 : 0;

        std::vector<Hop> hops;
        std::string hopReason;
        if (wantsHop) {
          for (int layer : hopLayers(tech, pinCheck, *worst)) {
            std::string reason;
            std::vector<Hop> found = planner.findHops(geometry, pinCheck.terminal, layer, reason);
            hops.insert(hops.end(), found.begin(), found.end());
            if (!reason.empty()) hopReason += (hopReason.empty() ? "" : ", ") + reason;
          }
          if (hopReason.empty()) hopReason = "no metal of the net adds to the violated sum";
          if (hops.empty()) {
            fail(kind, "no_room", hopReason);
            continue;
          }
        }
        SiteSearch sites;
        if (diodes > 0) {
          // a block is ringed by a halo without rows, so the search around its pin starts at the nearest row
          bool block = tech.macros[size_t(gate.macro)].isBlock();
          sites = planner.findSites(gateCentre, diodes, block ? rowDistance(tech, design, gateCentre) : 0);
          if (int(sites.sites.size()) < diodes) {
            fail(kind, "no_site",
                 "found " + std::to_string(sites.sites.size()) + " of " + std::to_string(diodes) +
                     " free filler or decap runs in box " + boxText(tech, sites.box));
            continue;
          }
        }

        // the nearest hop that clears the pin, with the diodes if any
        const Hop* chosen = nullptr;
        NetGeometry trial = geometry;
        if (wantsHop) {
          for (const Hop& hop : hops) {
            NetGeometry candidate = withHop(tech, design, geometry, hop);
            if (diodes > 0) candidate = withDiodes(candidate, pinCheck.terminal, planner.diodeDiffArea, diodes);
            if (pinFixed(tech, design, settings.gates, candidate, pinCheck.terminal, violationsNow - 1)) {
              chosen = &hop;
              trial = candidate;
              break;
            }
          }
          if (!chosen) {
            fail(kind, "ineffective",
                 "no hop of " + std::to_string(hops.size()) + " with room clears " + layerName);
            continue;
          }
        } else {
          trial = withDiodes(geometry, pinCheck.terminal, planner.diodeDiffArea, diodes);
          if (!pinFixed(tech, design, settings.gates, trial, pinCheck.terminal, violationsNow - 1)) {
            fail(kind, "ineffective", std::to_string(diodes) + " diode(s) do not clear " + layerName);
            continue;
          }
        }

        double addedCap = 0;
        if (chosen) addedCap += planner.hopCapacitance(*chosen);
        for (int i = 0; i < diodes; ++i) addedCap += planner.diodeCapacitance(gateCentre, sites.sites[size_t(i)]);
        TimingVerdict verdict = judgeTiming(timing, net.name, addedCap, settings, plan.charges);
        if (!verdict.pass) {
          fail(kind, "timing", verdict.detail);
          continue;
        }
        plan.charges[net.name] += chargedPs(timing, net.name, addedCap);

        std::string detail = verdict.detail;
        if (chosen) {
          planner.addJump(geometry, gate, pinCheck.pin, *chosen);
          detail += "; hop " + boxText(tech, centreLineRect(chosen->start, chosen->end, 1));
        }
        for (int i = 0; i < diodes; ++i) {
          planner.addDiode(net.name, gate, pinCheck.pin, sites.sites[size_t(i)]);
          detail += "; diode " + plan.diodes.back().component.name + " at " + microns(tech, sites.sites[size_t(i)].origin.x) +
                    "," + microns(tech, sites.sites[size_t(i)].origin.y);
        }
        plan.attempts.push_back({settings.round, net.name, pin, layerName, kind, "planned", detail});
        geometry = trial;
        netEdited = true;
        planned = true;
        break;
      }

      if (!planned) {
        std::string evidence;
        for (const char* kind : {kJump, kDiode, kJumpDiode, kTwoDiodes}) {
          if (!evidence.empty()) evidence += "; ";
          evidence += std::string(kind) + " " + (failures.count(kind) ? failures[kind] : "not tried");
        }
        plan.unfixed.push_back({net.name, pin, layerName, "all_repairs_failed", evidence});
      }
    }
    if (netEdited && planner.hopsByNet.count(netCheck.net)) planner.buildGuides(netCheck.net);
  }

  if (settings.policy.protectMacroInputs) protectMacroInputs(planner);
  if (settings.gates) listOwnMarkers(tech, design, *settings.gates, plan.unfixed);

  std::sort(plan.unfixed.begin(), plan.unfixed.end(), [](const UnfixedAntenna& a, const UnfixedAntenna& b) {
    return a.net != b.net ? a.net < b.net : a.pin < b.pin;
  });
  return plan;
}

// GUIDES FILE

void writeGuides(const Technology& tech, const std::map<std::string, std::vector<FillShape>>& guides,
                 const std::string& path) {
  std::ofstream out(path);
  if (!out) throw InputError(path + ": cannot write");
  for (const auto& [net, boxes] : guides) {
    out << net << "\n(\n";
    for (const FillShape& box : boxes)
      out << box.rect.xlo << " " << box.rect.ylo << " " << box.rect.xhi << " " << box.rect.yhi << " "
          << tech.layers[size_t(box.layer)].name << "\n";
    out << ")\n";
  }
  if (!out) throw InputError(path + ": write failed");
}

// ATTEMPTS FILE

std::vector<AntennaAttempt> readAntennaAttempts(const std::string& path) {
  std::vector<AntennaAttempt> attempts;
  std::ifstream in(path);
  if (!in) throw InputError(path + ": cannot read");
  std::string line;
  int number = 0;
  auto where = [&]() { return path + ":" + std::to_string(number) + ": "; };
  while (std::getline(in, line)) {
    ++number;
    if (!line.empty() && line.back() == '\r') line.pop_back();
    if (number == 1) {
      if (line != "#lihir attempts 1") throw InputError(where() + "expected header '#lihir attempts 1'");
      continue;
    }
    if (line.empty() || line[0] == '#') continue;
    std::vector<std::string> fields;
    size_t start = 0;
    while (true) {
      size_t tab = line.find('\t', start);
      fields.push_back(line.substr(start, tab == std::string::npos ? std::string::npos : tab - start));
      if (tab == std::string::npos) break;
      start = tab + 1;
    }
    if (fields[0] != "attempt") throw InputError(where() + "unknown record '" + fields[0] + "'");
    if (fields.size() != 8) throw InputError(where() + "attempt needs 7 fields, found " + std::to_string(fields.size() - 1));
    AntennaAttempt attempt;
    char* end = nullptr;
    attempt.round = int(std::strtol(fields[1].c_str(), &end, 10));
    if (fields[1].empty() || *end != '\0' || attempt.round < 1) throw InputError(where() + "bad round '" + fields[1] + "'");
    attempt.net = fields[2];
    attempt.pin = fields[3];
    attempt.layer = fields[4];
    attempt.kind = fields[5];
    attempt.outcome = fields[6];
    attempt.detail = fields[7] == "-" ? "" : fields[7];
    static const std::set<std::string> kinds{kJump, kDiode, kJumpDiode, kTwoDiodes};
    static const std::set<std::string> outcomes{"planned", "fixed",  "route_failed", "still_violating", "no_room",
                                                "no_site", "timing", "ineffective",  kTimingLost};
    if (!kinds.count(attempt.kind)) throw InputError(where() + "unknown repair kind '" + attempt.kind + "'");
    if (!outcomes.count(attempt.outcome)) throw InputError(where() + "unknown outcome '" + attempt.outcome + "'");
    attempts.push_back(attempt);
  }
  if (number == 0) throw InputError(path + ": empty file, expected header '#lihir attempts 1'");
  return attempts;
}

void writeAntennaAttempts(const std::vector<AntennaAttempt>& attempts, const std::string& path) {
  std::vector<AntennaAttempt> sorted = attempts;
  std::stable_sort(sorted.begin(), sorted.end(), [](const AntennaAttempt& a, const AntennaAttempt& b) {
    if (a.round != b.round) return a.round < b.round;
    if (a.net != b.net) return a.net < b.net;
    return a.pin < b.pin;
  });
  std::ofstream out(path);
  if (!out) throw InputError(path + ": cannot write");
  out << "#lihir attempts 1\n";
  for (const AntennaAttempt& attempt : sorted) {
    std::string detail = attempt.detail.empty() ? "-" : attempt.detail;
    std::replace(detail.begin(), detail.end(), '\t', ' ');
    out << "attempt\t" << attempt.round << "\t" << attempt.net << "\t" << attempt.pin << "\t" << attempt.layer << "\t"
        << attempt.kind << "\t" << attempt.outcome << "\t" << detail << "\n";
  }
  if (!out) throw InputError(path + ": write failed");
}

}  // namespace lihir
