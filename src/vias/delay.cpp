#include <algorithm>
#include <cctype>
#include <cmath>
#include <cstdlib>
#include <fstream>
#include <numeric>
#include <sstream>

#include "vias/rules.h"
#include "vias/vias.h"

namespace lihir::vias {

namespace {

constexpr double permittivity = 8.854e-3 * 4.1;  // fF/um, oxide
constexpr double couplingReachUm = 2.0;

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
  void unite(int a, int b) { parent[size_t(find(a))] = find(b); }
};

struct Piece {
  int layer = -1;
  Rect rect;
  int item = -1;
};

}  // namespace

// EXTRACTED VIA RESISTANCE

std::map<std::string, double> lefViaResistances(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw InputError(path + ": cannot read");
  std::map<std::string, double> resistances;
  std::string line, via;
  while (std::getline(in, line)) {
    std::istringstream words(line.substr(0, line.find('#')));
    std::string keyword, value;
    if (!(words >> keyword)) continue;
    std::transform(keyword.begin(), keyword.end(), keyword.begin(), [](unsigned char c) { return std::toupper(c); });
    words >> value;
    if (keyword == "VIA") {
      via = value;
    } else if (keyword == "END" && value == via) {
      via.clear();
    } else if (keyword == "RESISTANCE" && !via.empty()) {
      char* end = nullptr;
      double ohms = std::strtod(value.c_str(), &end);
      if (end != value.c_str() && std::isfinite(ohms)) resistances[via] = ohms;
    }
  }
  return resistances;
}


// OpenRCX takes a technology via's own RESISTANCE and, without one, the resistance of its cut layer whatever the cut
// count. A DEF via gets the cut resistance divided by its cut count.
double extractedResistance(const Technology& tech, const Settings& settings, const ViaDef& via, bool defined) {
  if (via.cutLayer < 0) return 0;
  double cut = tech.layers[size_t(via.cutLayer)].resistancePerSquare;
  if (defined) return cut / std::max(1, via.cutCount());
  auto given = settings.viaResistance.find(via.name);
  return given != settings.viaResistance.end() && given->second > 0 ? given->second : cut;
}

// COUPLING

std::map<int, double> couplingByNet(const Technology& tech, const ShapeIndex& index, const ViaSite& site,
                                    const Variant& variant) {
  std::map<int, double> coupling;
  Coord reach = tech.toDbu(couplingReachUm);
  for (const FillShape& shape : variant.metal) {
    const Layer& layer = tech.layers[size_t(shape.layer)];
    double thickness = layer.thickness > 0 ? layer.thickness : 0.5;
    std::vector<int> ids;
    index.grid.query(shape.layer, shape.rect.bloated(reach), [&](int id) { ids.push_back(id); });
    std::sort(ids.begin(), ids.end());
    ids.erase(std::unique(ids.begin(), ids.end()), ids.end());

    std::vector<Rect> own;
    for (int id : ids) {
      const ShapeRef& other = index.shapes[size_t(id)];
      if (other.net == site.net && other.net >= 0) own.push_back(other.rect);
    }
    for (const Rect& piece : uncovered(shape.rect, own))
      for (int id : ids) {
        const ShapeRef& other = index.shapes[size_t(id)];
        if (other.net < 0 || other.net == site.net || other.kind == ShapeKind::Fill) continue;
        Coord run = facingLength(piece, other.rect);
        double gap = std::max(edgeDistance(piece, other.rect), double(std::max<Coord>(layer.minSpacing, 1)));
        if (run <= 0 || gap > double(reach)) continue;
        coupling[other.net] += permittivity * thickness * double(run) / gap;
      }
  }
  return coupling;
}

double addedCoupling(const Technology& tech, const ShapeIndex& index, const ViaSite& site, const Variant& variant) {
  double total = 0;
  for (const auto& [net, capacitance] : couplingByNet(tech, index, site, variant)) total += capacitance;
  return total;
}

// PINS BEYOND THE VIA

NetTree::NetTree(const Technology& tech, const Design& design, int net) : net_(net) {
  const Net& routed = design.nets[size_t(net)];
  std::vector<Piece> pieces;
  int items = 0;
  for (const Segment& segment : routed.segments) pieces.push_back({segment.layer, segment.rect(), items++});
  viaItem_.assign(routed.vias.size(), -1);
  for (size_t v = 0; v < routed.vias.size(); ++v) {
    const ViaInstance& instance = routed.vias[v];
    if (instance.via < 0) continue;
    viaItem_[v] = items++;
    for (const ViaShape& shape : tech.vias[size_t(instance.via)].shapes)
      if (tech.layers[size_t(shape.layer)].type == LayerType::Routing)
        pieces.push_back({shape.layer, placeViaRect(shape.rect, instance.at, instance.orient), viaItem_[v]});
  }
  pinItem_.assign(routed.pins.size(), -1);
  for (size_t p = 0; p < routed.pins.size(); ++p) {
    const NetPin& pin = routed.pins[p];
    pinItem_[p] = items++;
    if (pin.component < 0) {
      for (const IoPin& io : design.ioPins)
        if (io.name == pin.pin) {
          for (const PinShape& shape : io.shapes) pieces.push_back({shape.layer, shape.rect, pinItem_[p]});
          if (io.direction == "INPUT") driver_ = int(p);
        }
      continue;
    }
    const Component& component = design.components[size_t(pin.component)];
    const Macro& master = tech.macros[size_t(component.macro)];
    int found = master.pinIndex(pin.pin);
    if (found < 0) continue;
    const MacroPin& macroPin = master.pins[size_t(found)];
    if (macroPin.direction == "OUTPUT" && driver_ < 0) driver_ = int(p);
    for (const PinShape& shape : macroPin.shapes)
      if (shape.layer >= 0 && tech.layers[size_t(shape.layer)].type == LayerType::Routing)
        pieces.push_back({shape.layer,
                          transform(shape.rect, master.width, master.height, component.origin, component.orient),
                          pinItem_[p]});
  }
  items_ = items;

  // touching pieces of different items, by a sweep along x on each layer
  std::sort(pieces.begin(), pieces.end(), [](const Piece& a, const Piece& b) {
    return a.layer != b.layer ? a.layer < b.layer : a.rect.xlo < b.rect.xlo;
  });
  for (size_t i = 0; i < pieces.size(); ++i)
    for (size_t j = i + 1; j < pieces.size() && pieces[j].layer == pieces[i].layer &&
                           pieces[j].rect.xlo <= pieces[i].rect.xhi;
         ++j)
      if (pieces[i].item != pieces[j].item && pieces[i].rect.touches(pieces[j].rect))
        links_.push_back({pieces[i].item, pieces[j].item});
}

std::vector<int> NetTree::pinsBeyond(int viaIndex) const {
  std::vector<int> beyond;
  if (driver_ < 0 || viaIndex < 0 || viaIndex >= int(viaItem_.size())) return beyond;
  int cut = viaItem_[size_t(viaIndex)];
  UnionFind sets(size_t(std::max(items_, 1)));
  for (const auto& [a, b] : links_)
    if (a != cut && b != cut) sets.unite(a, b);
  int root = sets.find(pinItem_[size_t(driver_)]);
  for (size_t p = 0; p < pinItem_.size(); ++p)
    if (int(p) != driver_ && sets.find(pinItem_[p]) != root) beyond.push_back(int(p));
  return beyond;
}

int NetTree::sinkCount() const { return int(pinItem_.size()) - (driver_ >= 0 ? 1 : 0); }

// DELAY OF ONE SWAP

SwapDelay estimateDelay(const Technology& tech, const Design& design, const ShapeIndex& index,
                        const Settings& settings, const NetTree& tree, const ViaSite& site, const Variant& variant) {
  SwapDelay delay;
  const Net& net = design.nets[size_t(site.net)];
  delay.coupling = addedCoupling(tech, index, site, variant);
  delay.resistance = extractedResistance(tech, settings, viaOf(tech, variant), variant.via < 0) -
                     extractedResistance(tech, settings, tech.vias[size_t(site.oldVia)], false);

  auto drive = settings.drive.find(net.name);
  double driverKohm = drive != settings.drive.end() ? drive->second.resistance : 0;
  double load = drive != settings.drive.end() ? drive->second.load : 0;
  std::vector<int> beyond = tree.pinsBeyond(site.viaIndex);
  int sinks = tree.sinkCount();
  double downstream = sinks > 0 ? load * double(beyond.size()) / double(sinks) : 0;

  // Sinks inside the margin come from the export's pin records; without them every sink counts.
  auto slacks = settings.sinkSlack.find(net.name);
  delay.worst = -INFINITY;
  for (size_t p = 0; p < net.pins.size(); ++p) {
    const NetPin& pin = net.pins[p];
    if (int(p) == tree.driver()) continue;
    if (slacks != settings.sinkSlack.end()) {
      std::string name = pin.component >= 0 ? design.components[size_t(pin.component)].name + "/" + pin.pin : "";
      auto slack = slacks->second.find(name);
      if (slack == slacks->second.end() || slack->second >= settings.setupMarginNs) continue;
    }
    bool isBeyond = std::find(beyond.begin(), beyond.end(), int(p)) != beyond.end();
    double change = driverKohm * delay.coupling + (isBeyond ? delay.resistance * downstream / 1000.0 : 0.0);
    delay.worst = std::max(delay.worst, change);
  }
  if (delay.worst == -INFINITY) delay.worst = driverKohm * delay.coupling;
  return delay;
}

}  // namespace lihir::vias
