#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <numeric>

#include "antenna.h"

namespace lihir {

namespace {

// REGIONS

struct UnionFind {
  std::vector<int> parent;
  explicit UnionFind(size_t count) : parent(count) { std::iota(parent.begin(), parent.end(), 0); }
  int find(int item) {
    while (parent[size_t(item)] != item) {
      parent[size_t(item)] = parent[size_t(parent[size_t(item)])];
      item = parent[size_t(item)];
    }
    return item;
  }
  void unite(int a, int b) {
    a = find(a);
    b = find(b);
    if (a != b) parent[size_t(std::max(a, b))] = std::min(a, b);
  }
};

// A connected piece of one layer, kept as disjoint rectangles
struct Region {
  int layer = -1;
  std::vector<Rect> rects;
  double area = 0;  // dbu2
  std::vector<int> lower;  // nodes one layer down that it lands on
  std::set<int> terminals;  // pins reached at this layer's step
};

bool overlapsRegion(const Region& region, const Rect& probe) {
  for (const Rect& rect : region.rects)
    if (rect.overlaps(probe)) return true;
  return false;
}

// Splits the union of the shapes less the holes into edge-connected regions
void buildRegions(int layer, std::vector<Rect> shapes, const std::vector<Rect>& holes, std::vector<Region>& out) {
  if (shapes.empty()) return;
  std::sort(shapes.begin(), shapes.end(),
            [](const Rect& a, const Rect& b) { return a.xlo != b.xlo ? a.xlo < b.xlo : a.ylo < b.ylo; });

  // clusters of touching shapes
  UnionFind clusters(shapes.size());
  for (size_t i = 0; i < shapes.size(); ++i)
    for (size_t j = i + 1; j < shapes.size() && shapes[j].xlo <= shapes[i].xhi; ++j)
      if (shapes[i].touches(shapes[j])) clusters.unite(int(i), int(j));
  std::map<int, std::vector<Rect>> byCluster;
  for (size_t i = 0; i < shapes.size(); ++i) byCluster[clusters.find(int(i))].push_back(shapes[i]);

  for (auto& [root, members] : byCluster) {
    Rect box = members.front();
    for (const Rect& rect : members)
      box = {std::min(box.xlo, rect.xlo), std::min(box.ylo, rect.ylo), std::max(box.xhi, rect.xhi),
             std::max(box.yhi, rect.yhi)};
    std::vector<Rect> cutters;
    for (const Rect& hole : holes)
      if (hole.overlaps(box)) cutters.push_back(hole.intersection(box));

    // grid of every edge
    std::vector<Coord> xs, ys;
    for (const std::vector<Rect>* list : {&members, &cutters})
      for (const Rect& rect : *list) {
        xs.push_back(rect.xlo);
        xs.push_back(rect.xhi);
        ys.push_back(rect.ylo);
        ys.push_back(rect.yhi);
      }
    std::sort(xs.begin(), xs.end());
    xs.erase(std::unique(xs.begin(), xs.end()), xs.end());
    std::sort(ys.begin(), ys.end());
    ys.erase(std::unique(ys.begin(), ys.end()), ys.end());
    size_t columns = xs.size() - 1, rows = ys.size() - 1;
    auto column = [&](Coord x) { return size_t(std::lower_bound(xs.begin(), xs.end(), x) - xs.begin()); };
    auto row = [&](Coord y) { return size_t(std::lower_bound(ys.begin(), ys.end(), y) - ys.begin()); };

    std::vector<signed char> covered(columns * rows, 0);
    for (const Rect& rect : members)
      for (size_t r = row(rect.ylo); r < row(rect.yhi); ++r)
        for (size_t c = column(rect.xlo); c < column(rect.xhi); ++c) covered[r * columns + c] = 1;
    for (const Rect& rect : cutters)
      for (size_t r = row(rect.ylo); r < row(rect.yhi); ++r)
        for (size_t c = column(rect.xlo); c < column(rect.xhi); ++c) covered[r * columns + c] = 0;

    // edge-connected cells
    UnionFind cells(columns * rows);
    for (size_t r = 0; r < rows; ++r)
      for (size_t c = 0; c < columns; ++c) {
        if (!covered[r * columns + c]) continue;
        if (c + 1 < columns && covered[r * columns + c + 1]) cells.unite(int(r * columns + c), int(r * columns + c + 1));
        if (r + 1 < rows && covered[(r + 1) * columns + c])
          cells.unite(int(r * columns + c), int((r + 1) * columns + c));
      }

    // one region per component, cells merged into runs along each row
    std::map<int, size_t> regionOf;
    for (size_t r = 0; r < rows; ++r) {
      size_t c = 0;
      while (c < columns) {
        if (!covered[r * columns + c]) {
          ++c;
          continue;
        }
        int component = cells.find(int(r * columns + c));
        size_t end = c;
        while (end < columns && covered[r * columns + end]) ++end;
        auto found = regionOf.find(component);
        if (found == regionOf.end()) {
          found = regionOf.emplace(component, out.size()).first;
          out.push_back(Region{});
          out.back().layer = layer;
        }
        Rect run{xs[c], ys[r], xs[end], ys[r + 1]};
        out[found->second].rects.push_back(run);
        out[found->second].area += run.area();
        c = end;
      }
    }
  }
}

Rect viaShapeAt(const Rect& local, Point at, Orient orient) {
  Rect turned = transform(local, 0, 0, {0, 0}, orient);
  return turned.shifted(at.x, at.y);
}

}  // namespace

// RATIOS

double pwlValue(const std::vector<PwlPoint>& table, double diffArea) {
  if (table.empty()) return 0;
  if (table.size() == 1) return table.front().ratio;
  double slope = 0;
  for (size_t i = 1; i < table.size(); ++i) {
    const PwlPoint& a = table[i - 1];
    const PwlPoint& b = table[i];
    slope = b.diffArea != a.diffArea ? (b.ratio - a.ratio) / (b.diffArea - a.diffArea) : 0;
    if (diffArea >= a.diffArea && diffArea < b.diffArea) return a.ratio + (diffArea - a.diffArea) * slope;
  }
  // past the last point the last slope goes on, as the reference checker extrapolates
  return table.back().ratio + (diffArea - table.back().diffArea) * slope;
}

double AntennaLayerCheck::ratio() const {
  if (partialViolated && !cumulativeViolated) return partial;
  if (cumulativeViolated && !partialViolated) return cumulative;
  double partialShare = partialLimit > 0 ? partial / partialLimit : 0;
  double cumulativeShare = cumulativeLimit > 0 ? cumulative / cumulativeLimit : 0;
  return partialShare > cumulativeShare ? partial : cumulative;
}

double AntennaLayerCheck::limit() const {
  if (partialViolated && !cumulativeViolated) return partialLimit;
  if (cumulativeViolated && !partialViolated) return cumulativeLimit;
  double partialShare = partialLimit > 0 ? partial / partialLimit : 0;
  double cumulativeShare = cumulativeLimit > 0 ? cumulative / cumulativeLimit : 0;
  return partialShare > cumulativeShare ? partialLimit : cumulativeLimit;
}

bool AntennaPinCheck::violated() const {
  for (const AntennaLayerCheck& layer : layers)
    if (layer.violated()) return true;
  return false;
}

const AntennaLayerCheck* AntennaPinCheck::worst() const {
  const AntennaLayerCheck* result = nullptr;
  double excess = 0;
  for (const AntennaLayerCheck& layer : layers) {
    if (!layer.violated()) continue;
    double share = layer.limit() > 0 ? layer.ratio() / layer.limit() : 0;
    if (!result || share > excess) {
      result = &layer;
      excess = share;
    }
  }
  return result;
}

bool AntennaNetCheck::violated() const {
  for (const AntennaPinCheck& pin : pins)
    if (pin.violated()) return true;
  return false;
}

std::string pinName(const Design& design, int component, const std::string& pin) {
  if (component < 0) return "PIN/" + pin;
  return design.components[size_t(component)].name + "/" + pin;
}

// NET GEOMETRY

NetGeometry netGeometry(const Technology& tech, const Design& design, int netIndex) {
  const Net& net = design.nets.at(size_t(netIndex));
  NetGeometry geometry;
  geometry.net = netIndex;
  for (const Segment& segment : net.segments) geometry.shapes.push_back({segment.layer, segment.rect()});
  for (const ViaInstance& via : net.vias) {
    const ViaDef& definition = tech.vias.at(size_t(via.via));
    for (const ViaShape& shape : definition.shapes)
      geometry.shapes.push_back({shape.layer, viaShapeAt(shape.rect, via.at, via.orient)});
  }
  for (const NetPin& netPin : net.pins) {
    if (netPin.component < 0) continue;
    const Component& component = design.components.at(size_t(netPin.component));
    const Macro& master = tech.macros.at(size_t(component.macro));
    int pinIndex = master.pinIndex(netPin.pin);
    if (pinIndex < 0)
      throw InputError("net " + net.name + ": master " + master.name + " of " + component.name + " has no pin " +
                       netPin.pin);
    const MacroPin& pin = master.pins[size_t(pinIndex)];
    AntennaTerminal terminal;
    terminal.component = netPin.component;
    terminal.pin = netPin.pin;
    terminal.gateArea = pin.antennaGateArea;
    terminal.diffArea = pin.antennaDiffArea;
    terminal.isGate = pin.direction == "INPUT" && pin.antennaGateArea > 0;
    for (const PinShape& shape : pin.shapes) {
      if (shape.layer < 0 || tech.layers[size_t(shape.layer)].type != LayerType::Routing) continue;
      terminal.shapes.push_back(
          {shape.layer, transform(shape.rect, master.width, master.height, component.origin, component.orient)});
    }
    geometry.terminals.push_back(std::move(terminal));
  }
  return geometry;
}

// EVALUATION

std::vector<AntennaPinCheck> evaluateAntenna(const Technology& tech, const Design& design,
                                             const NetGeometry& geometry) {
  size_t layerCount = tech.layers.size();
  std::vector<std::vector<Rect>> shapesByLayer(layerCount), holesByLayer(layerCount);
  for (const FillShape& shape : geometry.shapes)
    if (shape.layer >= 0 && !shape.rect.empty()) shapesByLayer[size_t(shape.layer)].push_back(shape.rect);
  for (const AntennaTerminal& terminal : geometry.terminals)
    for (const FillShape& shape : terminal.shapes) holesByLayer[size_t(shape.layer)].push_back(shape.rect);

  // Pin metal is cut out of the wiring, as the reference checker does, so the pins bridge the pieces
  std::vector<Region> nodes;
  std::vector<std::vector<int>> nodesByLayer(layerCount);
  for (size_t layer = 0; layer < layerCount; ++layer) {
    size_t first = nodes.size();
    const std::vector<Rect>& holes =
        tech.layers[layer].type == LayerType::Routing ? holesByLayer[layer] : std::vector<Rect>{};
    buildRegions(int(layer), shapesByLayer[layer], holes, nodes);
    for (size_t i = first; i < nodes.size(); ++i) nodesByLayer[layer].push_back(int(i));
  }

  // cuts join the metal above and below
  for (size_t layer = 0; layer < layerCount; ++layer) {
    if (tech.layers[layer].type != LayerType::Cut) continue;
    for (int cut : nodesByLayer[layer]) {
      for (const Rect& cutRect : nodes[size_t(cut)].rects) {
        Rect probe = cutRect.bloated(1);
        if (layer > 0)
          for (int below : nodesByLayer[layer - 1])
            if (overlapsRegion(nodes[size_t(below)], probe)) nodes[size_t(cut)].lower.push_back(below);
        if (layer + 1 < layerCount)
          for (int above : nodesByLayer[layer + 1])
            if (overlapsRegion(nodes[size_t(above)], probe)) nodes[size_t(above)].lower.push_back(cut);
      }
    }
  }

  // pins touch the pieces on their own layer and the cuts next to it
  size_t terminalCount = geometry.terminals.size();
  std::vector<std::vector<int>> neighbours(terminalCount);
  std::vector<std::pair<int, int>> pinLevels;  // routing level, terminal
  for (size_t t = 0; t < terminalCount; ++t) {
    for (const FillShape& shape : geometry.terminals[t].shapes) {
      Rect probe = shape.rect.bloated(1);
      for (int offset : {0, 1, -1}) {
        int layer = shape.layer + offset;
        if (layer < 0 || layer >= int(layerCount)) continue;
        for (int node : nodesByLayer[size_t(layer)])
          if (overlapsRegion(nodes[size_t(node)], probe)) neighbours[t].push_back(node);
      }
      pinLevels.push_back({tech.layers[size_t(shape.layer)].routingLevel, int(t)});
    }
  }
  std::sort(pinLevels.begin(), pinLevels.end());

  // build up from Metal1; pins on a layer join their pieces once the cut above them is made
  UnionFind sets(nodes.size());
  int bottom = tech.routingLayer(1);
  if (bottom < 0) throw InputError("technology has no routing layer Metal1 level");
  size_t nextPin = 0;
  for (size_t layer = size_t(bottom); layer < layerCount; ++layer) {
    if (layer > 0 && tech.layers[layer - 1].type == LayerType::Routing) {
      int level = tech.layers[layer - 1].routingLevel;
      while (nextPin < pinLevels.size() && pinLevels[nextPin].first <= level) {
        const std::vector<int>& touching = neighbours[size_t(pinLevels[nextPin].second)];
        for (size_t i = 1; i < touching.size(); ++i) sets.unite(touching[0], touching[i]);
        ++nextPin;
      }
    }
    for (int node : nodesByLayer[layer])
      for (int below : nodes[size_t(node)].lower) sets.unite(node, below);
    for (int node : nodesByLayer[layer]) {
      int root = sets.find(node);
      for (size_t t = 0; t < terminalCount; ++t)
        for (int neighbour : neighbours[t])
          if (sets.find(neighbour) == root) {
            nodes[size_t(node)].terminals.insert(int(t));
            break;
          }
    }
  }

  // per layer, pieces that share a pin are one piece of metal through that pin
  std::vector<std::map<int, AntennaLayerCheck>> byGate(terminalCount);
  double dbu2 = double(design.dbuPerMicron) * double(design.dbuPerMicron);
  for (size_t layer = size_t(bottom); layer < layerCount; ++layer) {
    const std::vector<int>& layerNodes = nodesByLayer[layer];
    if (layerNodes.empty()) continue;
    UnionFind groups(layerNodes.size());
    std::map<int, size_t> firstWithTerminal;
    for (size_t i = 0; i < layerNodes.size(); ++i)
      for (int t : nodes[size_t(layerNodes[i])].terminals) {
        auto found = firstWithTerminal.emplace(t, i);
        if (!found.second) groups.unite(int(found.first->second), int(i));
      }
    std::map<int, AntennaLayerCheck> groupInfo;
    std::map<int, std::set<int>> groupTerminals;
    for (size_t i = 0; i < layerNodes.size(); ++i) {
      const Region& node = nodes[size_t(layerNodes[i])];
      if (node.terminals.empty()) continue;
      int group = groups.find(int(i));
      groupInfo[group].area += node.area / dbu2;
      groupTerminals[group].insert(node.terminals.begin(), node.terminals.end());
    }
    for (auto& [group, terminals] : groupTerminals) {
      bool hasGate = false;
      AntennaLayerCheck& info = groupInfo[group];
      info.layer = int(layer);
      for (int t : terminals) {
        const AntennaTerminal& terminal = geometry.terminals[size_t(t)];
        info.gateArea += terminal.gateArea;
        info.diffArea += terminal.diffArea;
        hasGate = hasGate || terminal.isGate;
      }
      if (!hasGate) continue;
      for (int t : terminals)
        if (geometry.terminals[size_t(t)].isGate) byGate[size_t(t)][int(layer)] = info;
    }
  }

  // ratios and limits, cumulated bottom up over metals and over cuts apart
  std::vector<AntennaPinCheck> result;
  for (size_t t = 0; t < terminalCount; ++t) {
    const AntennaTerminal& terminal = geometry.terminals[t];
    if (!terminal.isGate) continue;
    AntennaPinCheck pin;
    pin.terminal = int(t);
    pin.component = terminal.component;
    pin.pin = terminal.pin;
    double metalSum = 0, cutSum = 0;
    for (auto& [layer, info] : byGate[t]) {
      const Layer& tl = tech.layers[size_t(layer)];
      bool isCut = tl.type == LayerType::Cut;
      info.partial = info.gateArea > 0 ? info.area / info.gateArea : 0;
      double& sum = isCut ? cutSum : metalSum;
      sum += info.partial;
      info.cumulative = sum;
      if (!tl.antenna.present()) continue;
      const AntennaRule& rule = tl.antenna;

      // diffusion switches every rule to its PWL, as does a missing plain ratio
      if (info.diffArea != 0 || rule.areaRatio == 0) {
        info.partialLimit = pwlValue(rule.diffAreaRatio, info.diffArea);
      } else {
        info.partialLimit = rule.areaRatio;
      }
      if (info.diffArea != 0 || rule.cumAreaRatio == 0) {
        info.cumulativeLimit = pwlValue(rule.cumDiffAreaRatio, info.diffArea);
      } else {
        info.cumulativeLimit = rule.cumAreaRatio;
      }
      info.partialViolated = info.partialLimit != 0 && info.partial > info.partialLimit;
      info.cumulativeViolated = info.cumulativeLimit != 0 && info.cumulative > info.cumulativeLimit;
      pin.layers.push_back(info);
    }
    result.push_back(std::move(pin));
  }
  std::sort(result.begin(), result.end(), [&](const AntennaPinCheck& a, const AntennaPinCheck& b) {
    return pinName(design, a.component, a.pin) < pinName(design, b.component, b.pin);
  });
  return result;
}

std::vector<AntennaNetCheck> checkAntennas(const Technology& tech, const Design& design, const GateTable* gates) {
  std::vector<int> order;
  for (size_t i = 0; i < design.nets.size(); ++i) {
    const Net& net = design.nets[i];
    if (net.special) continue;
    if (net.segments.empty() && net.vias.empty()) continue;
    order.push_back(int(i));
  }
  std::sort(order.begin(), order.end(),
            [&](int a, int b) { return design.nets[size_t(a)].name < design.nets[size_t(b)].name; });
  std::vector<AntennaNetCheck> result;
  for (int index : order) {
    AntennaNetCheck check;
    check.net = index;
    check.pins = evaluatePins(tech, design, gates, netGeometry(tech, design, index));
    result.push_back(std::move(check));
  }
  return result;
}

// REPORT

void writeAntennaReport(const Technology& tech, const Design& design, const std::vector<AntennaNetCheck>& checks,
                        const std::string& path) {
  std::ofstream out(path);
  if (!out) throw InputError(path + ": cannot write");
  out << "#lihir antenna 1\n";
  out << "design\t" << design.name << "\n";
  char line[128];
  for (const AntennaNetCheck& net : checks)
    for (const AntennaPinCheck& pin : net.pins)
      for (const AntennaLayerCheck& layer : pin.layers) {
        if (!layer.violated()) continue;
        std::snprintf(line, sizeof line, "\t%.2f\t%.2f\n", layer.ratio(), layer.limit());
        out << "violation\t" << design.nets[size_t(net.net)].name << "\t" << pinName(design, pin.component, pin.pin)
            << "\t" << tech.layers[size_t(layer.layer)].name << line;
      }
  if (!out) throw InputError(path + ": write failed");
}

}  // namespace lihir
