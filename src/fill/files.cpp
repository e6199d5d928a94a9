#include <cstdio>
#include <fstream>
#include <sstream>

#include "core/changes.h"
#include "core/text.h"
#include "fill/fill.h"

namespace lihir {

namespace {

void expectFields(const TextReader& reader, const std::vector<std::string>& fields, size_t count) {
  if (fields.size() != count)
    reader.fail("record '" + fields[0] + "' needs " + std::to_string(count - 1) + " fields, found " +
                std::to_string(fields.size() - 1));
}

double positive(const TextReader& reader, const std::string& text, const char* what) {
  double value = reader.number(text, what);
  if (value <= 0) reader.fail(std::string(what) + " must be positive, found '" + text + "'");
  return value;
}

std::string fixed(double value, int decimals) {
  char buffer[64];
  std::snprintf(buffer, sizeof buffer, "%.*f", decimals, value);
  return buffer;
}

}  // namespace

// RULE FILE

const FillRule* RuleSet::fillRule(const std::string& layer) const {
  auto found = fill.find(layer);
  return found == fill.end() ? nullptr : &found->second;
}

RuleSet readRules(const std::string& path) {
  TextReader reader(path);
  reader.expectHeader("rules", 1);
  RuleSet rules;
  std::set<std::string> widthSeen;
  while (reader.next()) {
    std::vector<std::string> fields = reader.tabFields();
    const std::string& record = fields[0];
    if (record == "density") {
      expectFields(reader, fields, 8);
      DensityRule rule;
      rule.name = fields[1];
      rule.layer = fields[2];
      if (densityLayerIndex(rule.layer) < 0) reader.fail("layer '" + rule.layer + "' is not a density layer");
      rule.minPct = reader.number(fields[3], "a minimum percentage");
      rule.maxPct = reader.number(fields[4], "a maximum percentage");
      if (rule.minPct < 0 || rule.maxPct > 100 || rule.minPct >= rule.maxPct)
        reader.fail("limits " + fields[3] + " to " + fields[4] + " are no percentage range");
      if (fields[5] == "global") {
        rule.global = true;
        if (reader.number(fields[6], "a step") != 0) reader.fail("a global rule takes step 0");
      } else {
        rule.windowUm = positive(reader, fields[5], "a window size");
        rule.stepUm = positive(reader, fields[6], "a window step");
        if (rule.stepUm > rule.windowUm) reader.fail("step larger than the window leaves gaps");
      }
      rule.section = fields[7];
      if (rule.section.empty()) reader.fail("density record without a section");
      rules.density.push_back(rule);
    } else if (record == "fill") {
      expectFields(reader, fields, 8);
      FillRule rule;
      rule.layer = fields[1];
      if (densityLayerIndex(rule.layer) < 0) reader.fail("layer '" + rule.layer + "' is not a density layer");
      if (rules.fill.count(rule.layer)) reader.fail("second fill record for " + rule.layer);
      rule.width = positive(reader, fields[2], "a fill width");
      rule.height = positive(reader, fields[3], "a fill height");
      rule.spaceToFill = positive(reader, fields[4], "a space to fill");
      rule.spaceToNonFill = positive(reader, fields[5], "a space to non-fill");
      rule.gdsLayer = int(reader.integer(fields[6], "a GDS layer"));
      rule.gdsDatatype = int(reader.integer(fields[7], "a GDS datatype"));
      rules.fill[rule.layer] = rule;
    } else if (record == "fillwidth") {
      expectFields(reader, fields, 5);
      auto found = rules.fill.find(fields[1]);
      if (found == rules.fill.end()) reader.fail("fillwidth for " + fields[1] + " before its fill record");
      if (!widthSeen.insert(fields[1]).second) reader.fail("second fillwidth record for " + fields[1]);
      FillRule& rule = found->second;
      rule.minWidth = positive(reader, fields[2], "a minimum fill width");
      rule.maxWidth = positive(reader, fields[3], "a maximum fill width");
      if (rule.minWidth > std::min(rule.width, rule.height) || rule.maxWidth < std::max(rule.width, rule.height))
        reader.fail("grid shape of " + fields[1] + " is outside its width limits");
    } else {
      reader.fail("unknown record '" + record + "'");
    }
  }
  for (const auto& [layer, rule] : rules.fill)
    if (!widthSeen.count(layer)) throw InputError(path + ": fill record for " + layer + " has no fillwidth record");
  if (rules.density.empty()) throw InputError(path + ": no density rule");
  return rules;
}

// MASTER DENSITY TABLE

const MasterDensity* MasterTable::find(const std::string& master) const {
  auto found = masters.find(master);
  return found == masters.end() ? nullptr : &found->second;
}

double MasterTable::area(const std::string& master, const std::string& layer) const {
  const MasterDensity* entry = find(master);
  if (!entry) return 0;
  auto found = entry->area.find(layer);
  return found == entry->area.end() ? 0 : found->second;
}

MasterTable readMasters(const std::string& path) {
  TextReader reader(path);
  reader.expectHeader("masters", 1);
  MasterTable table;
  while (reader.next()) {
    std::vector<std::string> fields = reader.tabFields();
    if (fields[0] != "master") reader.fail("unknown record '" + fields[0] + "'");
    expectFields(reader, fields, 6);
    if (densityLayerIndex(fields[2]) < 0) reader.fail("layer '" + fields[2] + "' is not a density layer");
    MasterDensity& entry = table.masters[fields[1]];
    double area = reader.number(fields[3], "an area");
    double width = positive(reader, fields[4], "a width");
    double height = positive(reader, fields[5], "a height");
    if (area < 0 || area > width * height * 1.0001) reader.fail("area " + fields[3] + " does not fit the master");
    if (entry.width > 0 && (entry.width != width || entry.height != height))
      reader.fail("size of " + fields[1] + " differs from its earlier record");
    if (!entry.area.emplace(fields[2], area).second) reader.fail("second record of " + fields[1] + " " + fields[2]);
    entry.width = width;
    entry.height = height;
  }
  if (table.masters.empty()) throw InputError(path + ": no master record");
  return table;
}

// KEEPOUT STATE

KeepoutState readKeepouts(const std::string& path) {
  TextReader reader(path);
  reader.expectHeader("keepouts", 1);
  KeepoutState state;
  while (reader.next()) {
    std::vector<std::string> fields = reader.tabFields();
    if (fields[0] == "keepout") {
      expectFields(reader, fields, 4);
      Keepout keepout{fields[1], reader.number(fields[2], "a distance"), fields[3]};
      if (keepout.distanceUm < 0) reader.fail("negative keepout");
      static const std::set<std::string> reasons{"budget",     "setup_margin", "hold_margin",
                                                 "dont_touch", "forbidden",    "widened"};
      if (!reasons.count(keepout.reason)) reader.fail("unknown keepout reason '" + keepout.reason + "'");
      if (!state.nets.emplace(keepout.net, keepout).second) reader.fail("second keepout for " + keepout.net);
    } else if (fields[0] == "widen") {
      expectFields(reader, fields, 2);
      state.widen.insert(fields[1]);
    } else {
      reader.fail("unknown record '" + fields[0] + "'");
    }
  }
  return state;
}

void readWidenList(const std::string& path, KeepoutState& state) {
  std::ifstream in(path);
  if (!in) throw InputError(path + ": cannot read");
  std::string line;
  for (int number = 1; std::getline(in, line); ++number) {
    std::istringstream words(line);
    std::string net, extra;
    if (!(words >> net)) continue;
    if (words >> extra) throw InputError(path + ":" + std::to_string(number) + ": one net name a line, found '" + line + "'");
    state.widen.insert(net);
  }
}

void writeKeepouts(const KeepoutState& state, const std::string& path) {
  std::ofstream out(path);
  if (!out) throw InputError(path + ": cannot write");
  out << "#lihir keepouts 1\n# generated by lihir-engine fill\n";
  for (const auto& [net, keepout] : state.nets)
    out << "keepout\t" << net << "\t" << fixed(keepout.distanceUm, 3) << "\t" << keepout.reason << "\n";
  if (!out) throw InputError(path + ": write failed");
}

// FORBIDDEN SHAPES AND NETS

ForbidList readForbid(const std::string& path, Coord dbuPerMicron) {
  // A change list hands back the fill shapes that a late pass took back
  std::string first;
  std::getline(std::ifstream(path) >> std::ws, first);
  if (first == "#lihir changes 1" || first == "#lihir changes 2" || first == "#lihir changes 3") {
    ChangeList changes = readChanges(path);
    ForbidList list;
    for (const ChangeRecord& record : changes.records) {
      if (record.kind != ChangeKind::Fill) continue;
      if (densityLayerIndex(record.layer) < 0)
        throw InputError(path + ":" + std::to_string(record.line) + ": layer '" + record.layer + "' is not a density layer");
      for (const Rect& shape : record.shapes) {
        Rect rect{shape.xlo * dbuPerMicron / changes.units, shape.ylo * dbuPerMicron / changes.units,
                  shape.xhi * dbuPerMicron / changes.units, shape.yhi * dbuPerMicron / changes.units};
        list.removed.push_back({record.layer, rect});
      }
    }
    return list;
  }

  TextReader reader(path);
  reader.expectHeader("forbid", 1);
  ForbidList list;
  while (reader.next()) {
    std::vector<std::string> fields = reader.tabFields();
    if (fields[0] == "shape") {
      expectFields(reader, fields, 6);
      if (densityLayerIndex(fields[1]) < 0) reader.fail("layer '" + fields[1] + "' is not a density layer");
      Rect rect{parseMicrons(reader, fields[2], dbuPerMicron), parseMicrons(reader, fields[3], dbuPerMicron),
                parseMicrons(reader, fields[4], dbuPerMicron), parseMicrons(reader, fields[5], dbuPerMicron)};
      if (rect.empty()) reader.fail("empty rectangle");
      list.shapes.push_back({fields[1], rect});
    } else if (fields[0] == "net") {
      expectFields(reader, fields, 2);
      list.nets.insert(fields[1]);
    } else {
      reader.fail("unknown record '" + fields[0] + "'");
    }
  }
  return list;
}

}  // namespace lihir
