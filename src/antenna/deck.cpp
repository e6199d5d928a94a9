#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <numeric>
#include <set>

#include "antenna.h"
#include "core/text.h"
#include "deck.h"

namespace lihir {

namespace {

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

// Area of the union of rectangles, dbu2, by a sweep over x
double unionArea(std::vector<Rect> rects) {
  rects.erase(std::remove_if(rects.begin(), rects.end(), [](const Rect& rect) { return rect.empty(); }), rects.end());
  if (rects.empty()) return 0;
  std::vector<Coord> xs;
  for (const Rect& rect : rects) {
    xs.push_back(rect.xlo);
    xs.push_back(rect.xhi);
  }
  std::sort(xs.begin(), xs.end());
  xs.erase(std::unique(xs.begin(), xs.end()), xs.end());
  std::sort(rects.begin(), rects.end(), [](const Rect& a, const Rect& b) { return a.xlo < b.xlo; });
  double area = 0;
  std::vector<std::pair<Coord, Coord>> spans;
  for (size_t i = 0; i + 1 < xs.size(); ++i) {
    Coord left = xs[i], right = xs[i + 1];
    spans.clear();
    for (const Rect& rect : rects) {
      if (rect.xlo > left) break;
      if (rect.xhi >= right) spans.push_back({rect.ylo, rect.yhi});
    }
    if (spans.empty()) continue;
    std::sort(spans.begin(), spans.end());
    Coord covered = 0, start = spans[0].first, end = spans[0].second;
    for (const auto& [low, high] : spans) {
      if (low > end) {
        covered += end - start;
        start = low;
        end = high;
      } else {
        end = std::max(end, high);
      }
    }
    covered += end - start;
    area += double(covered) * double(right - left);
  }
  return area;
}

const TablePin* tablePin(const Technology& tech, const Design& design, const GateTable& table,
                         const AntennaTerminal& terminal) {
  if (terminal.component < 0) return nullptr;
  const Component& component = design.components[size_t(terminal.component)];
  const TableMaster* master = table.master(tech.macros[size_t(component.macro)].name);
  if (!master) return nullptr;
  auto found = master->pins.find(terminal.pin);
  return found == master->pins.end() ? nullptr : &found->second;
}

// Groups of a step; past the master's top layer they stay as they were, with nothing of that layer inside
const std::vector<TableGroup>& groupsAt(const TablePin& pin, size_t step, std::vector<TableGroup>& scratch) {
  if (step < pin.steps.size()) return pin.steps[step];
  scratch = pin.steps.back();
  for (TableGroup& group : scratch) group.layerArea = 0;
  return scratch;
}

}  // namespace

// TABLE

const TableMaster* GateTable::master(const std::string& name) const {
  auto found = masters.find(name);
  return found == masters.end() ? nullptr : &found->second;
}

GateTable readGateTable(const std::string& path, const Technology& tech) {
  GateTable table;
  TextReader reader(path);
  reader.expectHeader("gates", 1);
  std::vector<std::string> stepNames;
  for (int layer : deckSteps(tech)) stepNames.push_back(tech.layers[size_t(layer)].name);
  std::map<std::string, double*> rules{{"Ant.a", &table.rules.polyRatio},
                                       {"Ant.b", &table.rules.metalRatio},
                                       {"Ant.c", &table.rules.contRatio},
                                       {"Ant.d", &table.rules.viaRatio},
                                       {"protection", &table.rules.protectionArea}};
  std::set<std::string> rulesRead;

  auto microns = [&](const std::string& text) { return tech.toDbu(reader.number(text, "coordinate")); };
  auto gateList = [&](const std::string& text, const TablePin& pin) {
    std::vector<int> gates;
    for (const std::string& item : splitOn(text, ',')) {
      long long index = reader.integer(item, "gate index");
      if (index < 0 || index >= (long long)pin.gates.size()) reader.fail("gate " + item + " is not listed for the pin");
      gates.push_back(int(index));
    }
    return gates;
  };
  auto masterOf = [&](const std::string& name) -> TableMaster& {
    auto found = table.masters.find(name);
    if (found == table.masters.end()) reader.fail("master " + name + " has no master record before it");
    return found->second;
  };
  auto expect = [&](const std::vector<std::string>& fields, size_t count) {
    if (fields.size() != count)
      reader.fail(fields[0] + " needs " + std::to_string(count - 1) + " fields, found " +
                  std::to_string(fields.size() - 1));
  };

  while (reader.next()) {
    std::vector<std::string> fields = reader.tabFields();
    const std::string& kind = fields[0];
    if (kind == "rule") {
      expect(fields, 3);
      if (!rules.count(fields[1])) reader.fail("unknown rule '" + fields[1] + "'");
      *rules[fields[1]] = reader.number(fields[2], "limit");
      rulesRead.insert(fields[1]);
    } else if (kind == "master") {
      expect(fields, 3);
      table.masters[fields[1]].name = fields[1];
    } else if (kind == "gate") {
      expect(fields, 9);
      TablePin& pin = masterOf(fields[1]).pins[fields[2]];
      if (reader.integer(fields[3], "gate index") != (long long)pin.gates.size())
        reader.fail("gate " + fields[3] + " is out of order");
      pin.gates.push_back({{microns(fields[4]), microns(fields[5]), microns(fields[6]), microns(fields[7])},
                           reader.number(fields[8], "area")});
    } else if (kind == "base") {
      expect(fields, 8);
      TablePin& pin = masterOf(fields[1]).pins[fields[2]];
      TableGroup group;
      group.gates = gateList(fields[3], pin);
      group.gateArea = reader.number(fields[4], "gate area");
      group.layerArea = reader.number(fields[5], "poly area");
      group.contArea = reader.number(fields[6], "contact area");
      group.diffArea = reader.number(fields[7], "diffusion area");
      pin.base.push_back(group);
    } else if (kind == "step") {
      expect(fields, 9);
      TablePin& pin = masterOf(fields[1]).pins[fields[2]];
      auto at = std::find(stepNames.begin(), stepNames.end(), fields[3]);
      if (at == stepNames.end()) reader.fail("layer " + fields[3] + " is no step of the build");
      size_t step = size_t(at - stepNames.begin());
      if (step > pin.steps.size()) reader.fail("step " + fields[3] + " follows no record of the step below");
      if (step == pin.steps.size()) pin.steps.emplace_back();
      TableGroup group;
      group.gates = gateList(fields[4], pin);
      group.gateArea = reader.number(fields[5], "gate area");
      group.layerArea = reader.number(fields[6], "layer area");
      group.diffArea = reader.number(fields[7], "diffusion area");
      if (fields[8] != "0" && fields[8] != "1") reader.fail("pin flag must be 0 or 1");
      group.joinsPin = fields[8] == "1";
      pin.steps[step].push_back(group);
    } else if (kind == "alone") {
      expect(fields, 3);
      TableMaster& master = masterOf(fields[1]);
      master.aloneRun = true;
      reader.integer(fields[2], "marker count");
    } else if (kind == "alone_marker") {
      expect(fields, 7);
      masterOf(fields[1]).alone.push_back(
          {fields[2], {microns(fields[3]), microns(fields[4]), microns(fields[5]), microns(fields[6])}});
    } else {
      reader.fail("unknown record '" + kind + "'");
    }
  }
  for (const auto& [name, field] : rules)
    if (!rulesRead.count(name)) throw InputError(path + ": no rule record for " + name);
  for (const auto& [name, master] : table.masters)
    for (const auto& [pinName, pin] : master.pins) {
      if (pin.base.empty() || pin.steps.empty())
        throw InputError(path + ": " + name + " pin " + pinName + " lacks its base or step records");
      for (const std::vector<TableGroup>* groups : {&pin.base, &pin.steps.front(), &pin.steps.back()}) {
        size_t covered = 0;
        for (const TableGroup& group : *groups) covered += group.gates.size();
        if (covered != pin.gates.size())
          throw InputError(path + ": " + name + " pin " + pinName + " has a step whose groups do not hold every gate");
      }
    }
  return table;
}

// MODEL

std::vector<int> deckSteps(const Technology& tech) {
  std::vector<int> steps;
  int bottom = tech.routingLayer(1);
  if (bottom < 0) throw InputError("technology has no routing layer Metal1 level");
  for (size_t layer = size_t(bottom); layer < tech.layers.size(); ++layer) {
    LayerType type = tech.layers[layer].type;
    if (type == LayerType::Routing || type == LayerType::Cut) steps.push_back(int(layer));
  }
  return steps;
}

bool deckCovers(const Technology& tech, const Design& design, const GateTable& table, const NetGeometry& geometry) {
  for (const AntennaTerminal& terminal : geometry.terminals)
    if (tablePin(tech, design, table, terminal)) return true;
  return false;
}

std::vector<DeckGate> evaluateDeck(const Technology& tech, const Design& design, const GateTable& table,
                                   const NetGeometry& geometry) {
  std::vector<int> steps = deckSteps(tech);
  std::vector<int> stepOf(tech.layers.size(), -1);
  for (size_t s = 0; s < steps.size(); ++s) stepOf[size_t(steps[s])] = int(s);
  double dbu2 = double(design.dbuPerMicron) * double(design.dbuPerMicron);
  const DeckRules& rules = table.rules;

  // SHAPES BY STEP
  struct Shape {
    Rect rect;
  };
  std::vector<Shape> shapes;
  std::vector<std::vector<int>> byStep(steps.size());
  auto add = [&](int layer, const Rect& rect) {
    if (layer < 0 || rect.empty() || stepOf[size_t(layer)] < 0) return;
    byStep[size_t(stepOf[size_t(layer)])].push_back(int(shapes.size()));
    shapes.push_back({rect});
  };
  for (const FillShape& shape : geometry.shapes) add(shape.layer, shape.rect);
  size_t terminalCount = geometry.terminals.size();
  std::vector<const TablePin*> pins(terminalCount, nullptr);
  std::vector<int> firstShape(terminalCount, -1), joinStep(terminalCount, -1);
  std::vector<std::vector<std::pair<int, int>>> ownShapes(terminalCount);  // step, shape
  std::vector<std::vector<double>> pinArea(terminalCount, std::vector<double>(steps.size(), 0));
  for (size_t t = 0; t < terminalCount; ++t) {
    const AntennaTerminal& terminal = geometry.terminals[t];
    pins[t] = tablePin(tech, design, table, terminal);
    std::vector<std::vector<Rect>> own(steps.size());
    for (const FillShape& shape : terminal.shapes) {
      if (shape.layer < 0 || shape.rect.empty() || stepOf[size_t(shape.layer)] < 0) continue;
      int step = stepOf[size_t(shape.layer)];
      ownShapes[t].push_back({step, int(shapes.size())});
      own[size_t(step)].push_back(shape.rect);
      add(shape.layer, shape.rect);
    }
    std::sort(ownShapes[t].begin(), ownShapes[t].end());
    if (!ownShapes[t].empty()) {
      joinStep[t] = ownShapes[t].front().first;
      firstShape[t] = ownShapes[t].front().second;
    }
    for (size_t s = 0; s < steps.size(); ++s) pinArea[t][s] = unionArea(own[s]) / dbu2;
  }

  // GATES
  std::vector<DeckGate> gates;
  std::vector<std::vector<int>> gatesOf(terminalCount);  // table gate index to DeckGate index
  for (size_t t = 0; t < terminalCount; ++t) {
    const AntennaTerminal& terminal = geometry.terminals[t];
    if (pins[t]) {
      const Component& component = design.components[size_t(terminal.component)];
      const Macro& master = tech.macros[size_t(component.macro)];
      for (size_t g = 0; g < pins[t]->gates.size(); ++g) {
        DeckGate gate;
        gate.terminal = int(t);
        gate.gate = int(g);
        gate.box = transform(pins[t]->gates[g].box, master.width, master.height, component.origin, component.orient);
        gate.ratios.assign(steps.size(), 0);
        gatesOf[t].push_back(int(gates.size()));
        gates.push_back(gate);
      }
      for (const TableGroup& group : pins[t]->base)
        for (int g : group.gates) {
          DeckGate& gate = gates[size_t(gatesOf[t][size_t(g)])];
          gate.polyRatio = group.gateArea > 0 ? group.layerArea / group.gateArea : 0;
          gate.contRatio = group.gateArea > 0 ? group.contArea / group.gateArea : 0;
        }
    } else if (terminal.isGate && firstShape[t] >= 0) {
      DeckGate gate;
      gate.terminal = int(t);
      gate.joinStep = joinStep[t];
      gate.box = terminal.shapes.front().rect;
      for (const FillShape& shape : terminal.shapes)
        gate.box = {std::min(gate.box.xlo, shape.rect.xlo), std::min(gate.box.ylo, shape.rect.ylo),
                    std::max(gate.box.xhi, shape.rect.xhi), std::max(gate.box.yhi, shape.rect.yhi)};
      gate.ratios.assign(steps.size(), 0);
      gatesOf[t].push_back(int(gates.size()));
      gates.push_back(gate);
    }
  }
  if (gates.empty()) return gates;

  // BUILD, ONE STEP AT A TIME
  UnionFind sets(shapes.size());
  std::vector<TableGroup> scratch;
  for (size_t s = 0; s < steps.size(); ++s) {
    std::vector<int>& current = byStep[s];
    std::sort(current.begin(), current.end(),
              [&](int a, int b) { return shapes[size_t(a)].rect.xlo < shapes[size_t(b)].rect.xlo; });
    for (size_t i = 0; i < current.size(); ++i) {
      const Rect& rect = shapes[size_t(current[i])].rect;
      for (size_t j = i + 1; j < current.size() && shapes[size_t(current[j])].rect.xlo <= rect.xhi; ++j)
        if (rect.touches(shapes[size_t(current[j])].rect)) sets.unite(current[i], current[j]);
    }
    // a cut joins the metal below it now, and the metal above it one step later
    if (s > 0)
      for (int shape : current)
        for (int below : byStep[s - 1])
          if (shapes[size_t(shape)].rect.touches(shapes[size_t(below)].rect)) sets.unite(shape, below);
    // the shapes of one pin are joined inside its master
    for (size_t t = 0; t < terminalCount; ++t)
      for (const auto& [step, shape] : ownShapes[t])
        if (step == int(s)) sets.unite(firstShape[t], shape);

    // what each piece of the net holds at this step
    struct Piece {
      std::vector<Rect> rects;
      double internalArea = 0, gateArea = 0, diffArea = 0;
    };
    std::map<int, Piece> pieces;
    for (int shape : current) pieces[sets.find(shape)].rects.push_back(shapes[size_t(shape)].rect);
    for (size_t t = 0; t < terminalCount; ++t) {
      if (firstShape[t] < 0 || joinStep[t] > int(s)) continue;
      Piece& piece = pieces[sets.find(firstShape[t])];
      const AntennaTerminal& terminal = geometry.terminals[t];
      if (!pins[t]) {
        piece.gateArea += terminal.gateArea;
        piece.diffArea += terminal.diffArea;
        continue;
      }
      // the pin's own metal is drawn once, so the master's area of the layer counts beyond it
      for (const TableGroup& group : groupsAt(*pins[t], s, scratch)) {
        if (!group.joinsPin) continue;
        piece.gateArea += group.gateArea;
        piece.diffArea += group.diffArea;
        piece.internalArea += std::max(0.0, group.layerArea - pinArea[t][s]);
      }
    }

    auto ratioOf = [&](double layerArea, double gateArea, double diffArea) {
      if (diffArea > rules.protectionArea || gateArea <= 0) return 0.0;
      return layerArea / gateArea;
    };
    for (auto& [root, piece] : pieces) {
      double layerArea = unionArea(piece.rects) / dbu2 + piece.internalArea;
      double ratio = ratioOf(layerArea, piece.gateArea, piece.diffArea);
      for (size_t t = 0; t < terminalCount; ++t) {
        if (firstShape[t] < 0 || joinStep[t] > int(s) || sets.find(firstShape[t]) != root) continue;
        if (!pins[t]) {
          for (int index : gatesOf[t]) gates[size_t(index)].ratios[s] = ratio;
          continue;
        }
        for (const TableGroup& group : groupsAt(*pins[t], s, scratch))
          if (group.joinsPin)
            for (int g : group.gates) {
              DeckGate& gate = gates[size_t(gatesOf[t][size_t(g)])];
              gate.ratios[s] = ratio;
              if (gate.joinStep < 0) gate.joinStep = int(s);
            }
      }
    }

    // gates that the pin does not reach yet see only the master's own net
    for (size_t t = 0; t < terminalCount; ++t) {
      if (!pins[t]) continue;
      bool pinActive = firstShape[t] >= 0 && joinStep[t] <= int(s);
      for (const TableGroup& group : groupsAt(*pins[t], s, scratch)) {
        if (group.joinsPin && pinActive) continue;
        double ratio = ratioOf(group.layerArea, group.gateArea, group.diffArea);
        for (int g : group.gates) gates[size_t(gatesOf[t][size_t(g)])].ratios[s] = ratio;
      }
    }
  }

  for (DeckGate& gate : gates)
    for (size_t s = 0; s < steps.size() && (gate.joinStep < 0 || int(s) < gate.joinStep); ++s)
      (tech.layers[size_t(steps[s])].type == LayerType::Cut ? gate.ownVia : gate.ownMetal) += gate.ratios[s];
  return gates;
}

std::vector<DeckMarker> deckMarkers(const Technology& tech, const GateTable& table, const std::vector<DeckGate>& gates) {
  std::vector<int> steps = deckSteps(tech);
  auto stepOf = [&](int layer) { return int(std::find(steps.begin(), steps.end(), layer) - steps.begin()); };
  const DeckRules& rules = table.rules;
  std::vector<DeckMarker> markers;
  for (const DeckGate& gate : gates) {
    auto mark = [&](const std::string& rule, int layer, double value, double limit) {
      bool own = layer < 0 || gate.own(stepOf(layer), tech.layers[size_t(layer)].type == LayerType::Cut, limit);
      markers.push_back({rule, gate.terminal, gate.gate, layer, gate.box, value, limit, own});
    };
    if (gate.gate >= 0) {
      if (gate.polyRatio > rules.polyRatio) mark("Ant.a", -1, gate.polyRatio, rules.polyRatio);
      if (gate.contRatio > rules.contRatio) mark("Ant.c", -1, gate.contRatio, rules.contRatio);
    }
    double metalSum = 0, viaSum = 0;
    for (size_t s = 0; s < steps.size(); ++s) {
      const Layer& layer = tech.layers[size_t(steps[s])];
      bool cut = layer.type == LayerType::Cut;
      double& sum = cut ? viaSum : metalSum;
      sum += gate.ratios[s];
      double limit = cut ? rules.viaRatio : rules.metalRatio;
      if (sum >= limit) mark(std::string(cut ? "Ant.d_" : "Ant.b_") + layer.name, steps[s], sum, limit);
    }
  }
  return markers;
}

std::vector<AntennaPinCheck> evaluatePins(const Technology& tech, const Design& design, const GateTable* gates,
                                          const NetGeometry& geometry) {
  std::vector<AntennaPinCheck> pins = evaluateAntenna(tech, design, geometry);
  if (!gates || !deckCovers(tech, design, *gates, geometry)) return pins;
  std::vector<DeckGate> deck = evaluateDeck(tech, design, *gates, geometry);
  std::vector<int> steps = deckSteps(tech);

  // the gate of each pin whose wiring markers go furthest past their limits
  std::map<int, std::pair<double, int>> worst;  // terminal to share and gate
  for (const DeckMarker& marker : deckMarkers(tech, *gates, deck)) {
    if (marker.own) continue;
    double share = marker.value / marker.limit;
    auto found = worst.find(marker.terminal);
    if (found == worst.end() || share > found->second.first) {
      for (size_t i = 0; i < deck.size(); ++i)
        if (deck[i].terminal == marker.terminal && deck[i].gate == marker.gate && deck[i].box == marker.box)
          worst[marker.terminal] = {share, int(i)};
    }
  }

  for (const auto& [terminal, choice] : worst) {
    const DeckGate& gate = deck[size_t(choice.second)];
    const AntennaTerminal& pin = geometry.terminals[size_t(terminal)];
    auto found = std::find_if(pins.begin(), pins.end(), [&](const AntennaPinCheck& check) { return check.terminal == terminal; });
    if (found == pins.end()) {
      AntennaPinCheck check;
      check.terminal = terminal;
      check.component = pin.component;
      check.pin = pin.pin;
      pins.push_back(check);
      found = pins.end() - 1;
    }
    double metalSum = 0, viaSum = 0;
    for (size_t s = 0; s < steps.size(); ++s) {
      const Layer& layer = tech.layers[size_t(steps[s])];
      bool cut = layer.type == LayerType::Cut;
      double& sum = cut ? viaSum : metalSum;
      sum += gate.ratios[s];
      AntennaLayerCheck check;
      check.layer = steps[s];
      check.partial = gate.ratios[s];
      check.cumulative = sum;
      check.cumulativeLimit = cut ? gates->rules.viaRatio : gates->rules.metalRatio;
      check.cumulativeViolated = sum >= check.cumulativeLimit && !gate.own(int(s), cut, check.cumulativeLimit);
      check.rule = std::string(cut ? "Ant.d_" : "Ant.b_") + layer.name;
      // the master's own layers before the pin are not ours to lift
      if (gate.joinStep >= 0 && int(s) >= gate.joinStep) found->layers.push_back(check);
    }
  }
  std::sort(pins.begin(), pins.end(), [&](const AntennaPinCheck& a, const AntennaPinCheck& b) {
    return pinName(design, a.component, a.pin) < pinName(design, b.component, b.pin);
  });
  return pins;
}

std::vector<OwnMarker> ownMarkers(const Technology& tech, const GateTable& table, const TablePin& pin) {
  std::vector<int> steps = deckSteps(tech);
  const DeckRules& rules = table.rules;
  std::vector<OwnMarker> markers;
  std::vector<TableGroup> scratch;
  for (const TableGroup& group : pin.base) {
    double poly = group.gateArea > 0 ? group.layerArea / group.gateArea : 0;
    double cont = group.gateArea > 0 ? group.contArea / group.gateArea : 0;
    for (int gate : group.gates) {
      if (poly > rules.polyRatio) markers.push_back({"Ant.a", gate, -1, poly, rules.polyRatio});
      if (cont > rules.contRatio) markers.push_back({"Ant.c", gate, -1, cont, rules.contRatio});
    }
  }
  // a sum that passes its limit before the gate reaches the pin stays past it at every later step
  for (size_t gate = 0; gate < pin.gates.size(); ++gate) {
    double metalSum = 0, viaSum = 0;
    bool joined = false;
    for (size_t s = 0; s < steps.size(); ++s) {
      const Layer& layer = tech.layers[size_t(steps[s])];
      bool cut = layer.type == LayerType::Cut;
      double& sum = cut ? viaSum : metalSum;
      if (!joined) {
        const TableGroup* own = nullptr;
        for (const TableGroup& group : groupsAt(pin, s, scratch))
          if (std::find(group.gates.begin(), group.gates.end(), int(gate)) != group.gates.end()) own = &group;
        joined = !own || own->joinsPin;
        if (!joined && own->diffArea <= rules.protectionArea && own->gateArea > 0)
          sum += own->layerArea / own->gateArea;
      }
      double limit = cut ? rules.viaRatio : rules.metalRatio;
      if (sum >= limit)
        markers.push_back({std::string(cut ? "Ant.d_" : "Ant.b_") + layer.name, int(gate), steps[s], sum, limit});
    }
  }
  return markers;
}

std::string aloneEvidence(const TableMaster& master, const std::string& rule, const Rect& box, Coord tolerance) {
  if (!master.aloneRun) return "the deck was not run on " + master.name + " placed alone";
  for (const TableMarker& alone : master.alone) {
    if (alone.rule != rule) continue;
    if (std::llabs(alone.box.xlo - box.xlo) <= tolerance && std::llabs(alone.box.ylo - box.ylo) <= tolerance &&
        std::llabs(alone.box.xhi - box.xhi) <= tolerance && std::llabs(alone.box.yhi - box.yhi) <= tolerance)
      return "the deck gives the same " + rule + " marker on " + master.name + " placed alone";
  }
  return "the deck on " + master.name + " placed alone gives no such marker";
}

void listOwnMarkers(const Technology& tech, const Design& design, const GateTable& gates,
                    std::vector<UnfixedAntenna>& unfixed) {
  std::map<std::pair<int, std::string>, std::string> netOf;
  for (const Net& net : design.nets)
    for (const NetPin& pin : net.pins)
      if (pin.component >= 0) netOf[{pin.component, pin.pin}] = net.name;
  char text[96];
  for (size_t c = 0; c < design.components.size(); ++c) {
    const Component& component = design.components[c];
    if (component.macro < 0 || component.status == PlacementStatus::Unplaced) continue;
    const TableMaster* master = gates.master(tech.macros[size_t(component.macro)].name);
    if (!master) continue;
    for (const auto& [pinName, pin] : master->pins) {
      // one record for each rule of Ant.a and Ant.c, and one for the lowest layer of a sum
      std::map<std::string, std::pair<OwnMarker, int>> first;
      for (const OwnMarker& marker : ownMarkers(tech, gates, pin)) {
        std::string family = marker.rule.substr(0, 5);
        auto found = first.find(family);
        if (found == first.end())
          first[family] = {marker, 1};
        else
          ++found->second.second;
      }
      for (const auto& [family, entry] : first) {
        const OwnMarker& marker = entry.first;
        const Rect& box = pin.gates[size_t(marker.gate)].box;
        auto net = netOf.find({int(c), pinName});
        std::snprintf(text, sizeof text, " ratio %.2f limit %.2f", marker.value, marker.limit);
        std::string evidence = marker.rule + text + " at gate " + std::to_string(marker.gate) + " of " + master->name +
                               ", " + std::to_string(entry.second) + " marker(s) in all; " +
                               aloneEvidence(*master, marker.rule, box, tech.toDbu(0.005));
        unfixed.push_back({net == netOf.end() ? std::string("-") : net->second, component.name + "/" + pinName,
                           marker.layer >= 0 ? tech.layers[size_t(marker.layer)].name : "-", "macro_internal",
                           evidence});
      }
    }
  }
}

// REPORT

void writeDeckReport(const Technology& tech, const Design& design, const GateTable& table, const std::string& path) {
  std::ofstream out(path);
  if (!out) throw InputError(path + ": cannot write");
  out << "#lihir deck 1\n";
  out << "design\t" << design.name << "\n";
  std::vector<int> steps = deckSteps(tech);
  out << "steps";
  for (int layer : steps) out << "\t" << tech.layers[size_t(layer)].name;
  out << "\n";
  std::vector<int> order;
  for (size_t i = 0; i < design.nets.size(); ++i)
    if (!design.nets[i].special) order.push_back(int(i));
  std::sort(order.begin(), order.end(),
            [&](int a, int b) { return design.nets[size_t(a)].name < design.nets[size_t(b)].name; });
  char text[64];
  auto master = [&](const AntennaTerminal& terminal) {
    return terminal.component < 0 ? std::string("PIN")
                                  : tech.macros[size_t(design.components[size_t(terminal.component)].macro)].name;
  };
  auto box = [&](const Rect& rect) {
    return formatMicrons(rect.xlo, design.dbuPerMicron) + "\t" + formatMicrons(rect.ylo, design.dbuPerMicron) + "\t" +
           formatMicrons(rect.xhi, design.dbuPerMicron) + "\t" + formatMicrons(rect.yhi, design.dbuPerMicron);
  };
  std::vector<std::string> markerLines;
  for (int index : order) {
    NetGeometry geometry = netGeometry(tech, design, index);
    if (!deckCovers(tech, design, table, geometry)) continue;
    std::vector<DeckGate> gates = evaluateDeck(tech, design, table, geometry);
    const std::string& net = design.nets[size_t(index)].name;
    std::vector<DeckMarker> markers = deckMarkers(tech, table, gates);
    // Cells hold most gates of a block, so a cell's gate is written only where it has a marker
    for (const DeckGate& gate : gates) {
      const AntennaTerminal& terminal = geometry.terminals[size_t(gate.terminal)];
      bool block = terminal.component >= 0 &&
                   tech.macros[size_t(design.components[size_t(terminal.component)].macro)].isBlock();
      bool marked = std::any_of(markers.begin(), markers.end(), [&](const DeckMarker& marker) {
        return marker.terminal == gate.terminal && marker.gate == gate.gate && marker.box == gate.box;
      });
      if (!block && !marked) continue;
      out << "gate\t" << net << "\t" << pinName(design, terminal.component, terminal.pin) << "\t" << master(terminal)
          << "\t" << (gate.gate >= 0 ? std::to_string(gate.gate) : "-") << "\t" << box(gate.box);
      for (double ratio : gate.ratios) {
        std::snprintf(text, sizeof text, "\t%.4f", ratio);
        out << text;
      }
      out << "\n";
    }
    for (const DeckMarker& marker : markers) {
      const AntennaTerminal& terminal = geometry.terminals[size_t(marker.terminal)];
      std::snprintf(text, sizeof text, "\t%.4f\t%.4f", marker.value, marker.limit);
      markerLines.push_back("marker\t" + marker.rule + "\t" + net + "\t" +
                            pinName(design, terminal.component, terminal.pin) + "\t" + master(terminal) + "\t" +
                            (marker.gate >= 0 ? std::to_string(marker.gate) : "-") + "\t" + box(marker.box) + text +
                            (marker.own ? "\town" : "\twiring"));
    }
  }
  for (const std::string& line : markerLines) out << line << "\n";
  if (!out) throw InputError(path + ": write failed");
}

}  // namespace lihir
