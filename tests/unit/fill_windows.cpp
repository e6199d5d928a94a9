#include <algorithm>
#include <map>
#include <set>
#include <tuple>

#include "check.h"
#include "core/changes.h"
#include "core/model.h"

using namespace lihir;

namespace {

struct Result {
  Technology tech;
  Design design;
  std::map<std::string, std::string> keepouts;     // net to "distance reason"
  std::map<std::string, double> lef200;            // layer to density after fill, %
  std::string log;
  bool ran = false;
};

Result runFill(const std::string& folder, const std::string& name, bool timed, const std::string& extra = "",
               const std::string& rules = "") {
  Result result;
  std::filesystem::create_directories(folder);
  std::filesystem::remove(folder + "/keepouts.tsv");
  std::string cases = check::caseFile(""), own = cases + name + "/";
  std::string command = check::engine() + " fill --lef " + check::platformLef("sg13g2_tech.lef") + " --lef " +
                        check::platformLef("sg13g2_stdcell.lef") + " --policy " + cases + "unit_fill/policy.txt" +
                        " --masters " + cases + "unit_fill/masters.txt --rules " +
                        (rules.empty() ? check::sourceDir() + "/rules/sg13g2.rules" : cases + rules) + " --def " + own +
                        "case.def --keepouts " + folder +
                        "/keepouts.tsv --density-map " + folder + "/density.tsv --patch-def " + folder +
                        "/fill.def --changes " + folder + "/fill.changes --unfixed " + folder + "/fill.unfixed";
  if (timed) command += " --timing " + own + "timing.tsv --paths " + own + "paths.tsv";
  command += extra;
  int status = check::run(command + " > " + folder + "/log 2>&1");
  result.log = check::readText(folder + "/log");
  result.ran = CHECK(status == 0 && std::filesystem::exists(folder + "/fill.def"),
                     "lihir-engine fill runs on " + name + ": " + result.log.substr(0, result.log.find('\n')));
  if (!result.ran) return result;
  readLef(check::platformLef("sg13g2_tech.lef"), result.tech);
  readLef(check::platformLef("sg13g2_stdcell.lef"), result.tech);
  readDef(folder + "/fill.def", result.tech, result.design);

  std::istringstream lines(check::readText(folder + "/keepouts.tsv") + check::readText(folder + "/density.tsv"));
  for (std::string line; std::getline(lines, line);) {
    std::vector<std::string> fields;
    std::istringstream parts(line);
    for (std::string field; std::getline(parts, field, '\t');) fields.push_back(field);
    if (fields.size() == 4 && fields[0] == "keepout") result.keepouts[fields[1]] = fields[2] + " " + fields[3];
    if (fields.size() == 14 && fields[0] == "window" && fields[1] == "after" && fields[2] == "lef200")
      result.lef200[fields[3]] = std::stod(fields[10]);
  }
  return result;
}

int levelOf(const Result& result, int layer) { return result.tech.layers[size_t(layer)].routingLevel; }

// Nearest fill to a net's shapes on its own layer and the layers next to it, in um
double nearestFill(const Result& result, const std::string& net) {
  double nearest = 1e9;
  for (const FillShape& shape : result.design.netShapes(result.tech, result.design.net(net)))
    for (const FillShape& fill : result.design.fills)
      if (levelOf(result, shape.layer) > 0 && std::abs(levelOf(result, fill.layer) - levelOf(result, shape.layer)) <= 1)
        nearest = std::min(nearest, distance(shape.rect, fill.rect) / 1000.0);
  return nearest;
}

// CHARGES AS THE DENSITY NOTES GIVE THEM
// Capacitance that one fill shape adds to one wire, in fF: over or under it on the next layer or two layers away,
// fading out beside it at the pair's reach; and beside it on its own layer within 2 um where the long sides face.
// Pairs with a top metal have figures of their own, by routing level of the wire and of the fill.
struct PairFigure {
  int wire, fill;
  double perUm, reachUm;
};
const PairFigure topMetalPairs[] = {
    {5, 6, 0.0319, 1.46}, {4, 6, 0.0106, 2.16}, {5, 7, 0.0015, 3.22},
    {6, 5, 0.1000, 0.00}, {6, 4, 0.0404, 0.00}, {6, 7, 0.0583, 0.05},
    {7, 6, 0.0526, 0.00}, {7, 5, 0.0114, 0.00},
};

double shapeCharge(const Rect& wire, int wireLevel, const Rect& fill, int fillLevel) {
  const double gridCoverage = 10.0 / (5.6 * 2.6), runCoverage = 5.0 / 5.6;
  int apart = std::abs(wireLevel - fillLevel);
  double gap = distance(wire, fill) / 1000.0;
  bool wireAlongX = wire.width() >= wire.height();
  double covered = (wireAlongX ? std::min(wire.xhi, fill.xhi) - std::max(wire.xlo, fill.xlo)
                               : std::min(wire.yhi, fill.yhi) - std::max(wire.ylo, fill.ylo)) / 1000.0;
  if (covered <= 0) return 0;
  if (apart == 0) {
    bool facing = wireAlongX ? fill.width() >= fill.height() : fill.height() >= fill.width();
    if (!facing || gap <= 0 || gap >= 2.0) return 0;
    const double points[][2] = {{0.42, 0.095}, {1.0, 0.050}, {2.0, 0.037}};
    double across = points[0][1];
    for (int i = 0; i < 2; ++i)
      if (gap > points[i][0])
        across = points[i][1] + (points[i + 1][1] - points[i][1]) * (gap - points[i][0]) / (points[i + 1][0] - points[i][0]);
    return (across - 0.011) / (2 * runCoverage) * covered;
  }
  if (apart > 2) return 0;
  double perUm = apart == 1 ? (0.078 - 0.009) / (2 * gridCoverage) : 0.009 / (2 * gridCoverage);
  double reach = apart == 1 ? 0.42 : 0.0;
  for (const PairFigure& pair : topMetalPairs)
    if (pair.wire == wireLevel && pair.fill == fillLevel) perUm = pair.perUm, reach = pair.reachUm;
  if (gap <= 0) return perUm * covered;
  return gap < reach ? perUm * (1 - gap / reach) * covered : 0;
}

// Fill delay of a net in ps, its driver resistance times the capacitance of every fill shape near it
double chargedDelay(const Result& result, const std::string& net, double resistance) {
  double capacitance = 0;
  for (const FillShape& shape : result.design.netShapes(result.tech, result.design.net(net))) {
    if (levelOf(result, shape.layer) == 0) continue;
    for (const FillShape& fill : result.design.fills)
      capacitance += shapeCharge(shape.rect, levelOf(result, shape.layer), fill.rect, levelOf(result, fill.layer));
  }
  return resistance * capacitance;
}

}  // namespace

int main() {
  std::string folder = check::scratch("fill_windows");

  // CLOCK NETS AS STAGES
  // Every net is inside the setup margin by the export. Only clk_launch and d1 lie below the point where the margin
  // path parts from its capture clock, so only they keep the margin's keepout.
  Result stages = runFill(folder + "/stages", "fill_stages", true);
  if (stages.ran) {
    auto keepout = [&](const std::string& net) {
      auto found = stages.keepouts.find(net);
      return found == stages.keepouts.end() ? std::string("none") : found->second;
    };
    CHECK(keepout("clk_launch") == "2.000 setup_margin",
          "the launch clock below the parting point keeps 2 um (" + keepout("clk_launch") + ")");
    CHECK(keepout("d1") == "2.000 setup_margin", "the data net keeps 2 um (" + keepout("d1") + ")");
    CHECK(keepout("clk_part") == "none",
          "the clock net where launch and capture part keeps no margin keepout (" + keepout("clk_part") + ")");
    CHECK(keepout("clk_capture") == "none",
          "the capture clock of a setup path keeps no margin keepout (" + keepout("clk_capture") + ")");
    CHECK(keepout("clk_pin") == "2.000 setup_margin",
          "the clock net that a port drives stays a stage and keeps 2 um (" + keepout("clk_pin") + ")");
    for (const char* net : {"clk_launch", "d1"})
      CHECK(nearestFill(stages, net) >= 2.0 - 1e-9,
            std::string("no fill within 2 um of ") + net + " (nearest " + check::text(nearestFill(stages, net)) + " um)");
  }

  // FILL DELAY SHAPE BY SHAPE
  // The combs fill the die, so Metal2 fill must lie in their channels and each comb takes fill up to its share.
  Result budget = runFill(folder + "/budget", "fill_budget", true);
  if (budget.ran) {
    double starved = chargedDelay(budget, "starved", 2.0), budgeted = chargedDelay(budget, "budgeted", 2.0),
           leaf = chargedDelay(budget, "clk_leaf", 2.0), macro = chargedDelay(budget, "macro_out", 2.0);
    CHECK(starved == 0, "no fill charges the net without a share (" + check::text(starved) + " ps)");
    // One shape charges a comb well under 1 ps, so a binding share is used to within a few shapes
    CHECK(budgeted > 0.75 * 8.0 && budgeted <= 8.0 + 1e-6, "the net with an 8 ps share takes fill up to it (" +
                                                               check::text(budgeted) + " ps)");
    CHECK(leaf > 0.75 * 20.0 && leaf <= 20.0 + 1e-6,
          "the clock below the parting net takes the path's 20 ps, not a share by delay (" + check::text(leaf) +
              " ps)");
    CHECK(macro > 0.75 * 8.0 && macro <= 8.0 + 1e-6,
          "the net without a drive resistance is charged at the export's median and takes fill up to its 8 ps (" +
              check::text(macro) + " ps)");
    int kept = 0;
    for (const char* net : {"budgeted", "clk_leaf", "macro_out"}) kept += int(budget.keepouts.count(net));
    CHECK(kept == 0, "a share keeps no keepout of its own (" + std::to_string(kept) + " of the three nets with one)");
  }

  // TOP METAL CHARGES
  // TopMetal1 fill over the Metal5 comb is charged by that pair's figure and reach. The engine's total must equal the
  // notes' charge of every shape placed, and some shapes lie beside a wire beyond the lower metals' 0.42 um reach.
  Result top = runFill(folder + "/top", "fill_top", true, "", "fill_top/top_metal.rules");
  if (top.ran) {
    int topMetal1 = top.tech.layer("TopMetal1");
    int over = 0, beside = 0;
    for (const FillShape& fill : top.design.fills) {
      if (fill.layer != topMetal1) continue;
      for (const FillShape& wire : top.design.netShapes(top.tech, top.design.net("comb"))) {
        double gap = distance(wire.rect, fill.rect) / 1000.0;
        if (gap == 0 && shapeCharge(wire.rect, 5, fill.rect, 6) > 0) ++over;
        if (gap >= 0.42 && shapeCharge(wire.rect, 5, fill.rect, 6) > 0) ++beside;
      }
    }
    CHECK(over > 0 && beside > 0, "TopMetal1 fill lies over the comb (" + std::to_string(over) +
                                      " shape and wire pairs) and beside it past 0.42 um (" +
                                      std::to_string(beside) + ")");
    double expected = chargedDelay(top, "comb", 2.0), logged = -1;
    size_t at = top.log.find("fill delay charged ");
    if (at != std::string::npos) logged = std::stod(top.log.substr(at + 19));
    CHECK(std::fabs(logged - expected) <= 0.05 + 0.002 * expected,
          "the engine charges the comb " + check::text(logged) + " ps, the TopMetal1 figure gives " +
              check::text(expected) + " ps");
  }

  // PACKED WINDOWS
  // Broken Metal2 routing of about 13 %: the grid and the passes after it leave the window below 35 %, and the
  // window packed from the raster reaches its target of 38 %.
  Result pack = runFill(folder + "/pack", "fill_pack", false);
  if (pack.ran) {
    CHECK(pack.lef200.count("Metal2") && pack.lef200["Metal2"] >= 38.0,
          "the routed Metal2 window reaches its target (" + check::text(pack.lef200["Metal2"]) + " %)");
    int metal2 = pack.tech.layer("Metal2");
    std::vector<Rect> fills, wires;
    for (const FillShape& fill : pack.design.fills)
      if (fill.layer == metal2) fills.push_back(fill.rect);
    for (const FillShape& shape : pack.design.netShapes(pack.tech, pack.design.net("wires")))
      if (shape.layer == metal2) wires.push_back(shape.rect);
    double area = 0;
    int narrow = 0, close = 0, crowded = 0;
    std::sort(fills.begin(), fills.end(), [](const Rect& a, const Rect& b) { return a.xlo < b.xlo; });
    for (size_t i = 0; i < fills.size(); ++i) {
      const Rect& fill = fills[i];
      area += fill.area() / 1e6;
      Coord shortSide = std::min(fill.width(), fill.height()), longSide = std::max(fill.width(), fill.height());
      if (shortSide < 1000 || longSide > 5000) ++narrow;
      for (const Rect& wire : wires)
        if (distance(wire, fill) < 420) ++close;
      for (size_t j = i + 1; j < fills.size() && fills[j].xlo < fill.xhi + 600; ++j)
        if (distance(fills[j], fill) < 600) ++crowded;
    }
    CHECK(!fills.empty() && narrow == 0, "every Metal2 fill shape is 1 to 5 um on each side (" +
                                             std::to_string(narrow) + " of " + std::to_string(fills.size()) + " not)");
    CHECK(close == 0, "Metal2 fill keeps 0.42 um from the wires (" + std::to_string(close) + " closer)");
    CHECK(crowded == 0, "Metal2 fill keeps 0.6 um from other fill (" + std::to_string(crowded) + " pairs closer)");
    // The runs of a track are apart and the tracks 0.28 um apart, so the wires' areas add without overlap
    double wireArea = 0;
    for (const Rect& wire : wires) wireArea += wire.area() / 1e6;
    CHECK(std::fabs(100 * (wireArea + area) / 40000.0 - pack.lef200["Metal2"]) < 0.01,
          "the map's density is the wires and the FILLS of the patched DEF (" +
              check::text(100 * (wireArea + area) / 40000.0) + " %)");
  }

  // PACKED AGAIN WITHOUT THE SHAPES TAKEN BACK
  // Every Metal2 shape of the packed window is taken back, as a late pass hands them back, and the window is packed
  // again to its target with none of them.
  if (pack.ran) {
    ChangeList planned = readChanges(folder + "/pack/fill.changes");
    ChangeList forbidden;
    forbidden.design = planned.design;
    forbidden.units = planned.units;
    for (const ChangeRecord& record : planned.records)
      if (record.kind == ChangeKind::Fill && record.layer == "Metal2") forbidden.records.push_back(record);
    writeChanges(forbidden, folder + "/taken_back.changes");
    Result again = runFill(folder + "/again", "fill_pack", false, " --forbid " + folder + "/taken_back.changes");
    if (again.ran) {
      CHECK(again.lef200["Metal2"] >= 38.0, "the window packed again without the shapes taken back reaches its target (" +
                                                check::text(again.lef200["Metal2"]) + " %)");
      int metal2 = again.tech.layer("Metal2"), repeated = 0;
      std::set<std::tuple<Coord, Coord, Coord, Coord>> old;
      for (const ChangeRecord& record : forbidden.records)
        for (const Rect& shape : record.shapes) old.insert({shape.xlo, shape.ylo, shape.xhi, shape.yhi});
      for (const FillShape& fill : again.design.fills)
        if (fill.layer == metal2 && old.count({fill.rect.xlo, fill.rect.ylo, fill.rect.xhi, fill.rect.yhi})) ++repeated;
      CHECK(repeated == 0, "no shape taken back is placed again (" + std::to_string(repeated) + ")");
    }
  }
  return check::finish();
}
